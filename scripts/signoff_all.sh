#!/bin/bash
# Full sign-off of both levels

cd "$(dirname "$0")/.." || exit 1
out=build/signoff-all
rm -rf "$out"
mkdir -p "$out"
tile=build/emt_tile/results/asap7/emt_tile/base
top=build/emt_top/results/asap7/emt_top/base
threads=${SIGNOFF_THREADS:-8}

# Run one named step, keep its log and its verdict
step() {
  local name=$1
  shift
  echo "signoff: $name started $(date +%H:%M:%S)"
  if "$@" > "$out/$name.log" 2>&1; then
    echo passed > "$out/$name.verdict"
    echo "signoff: $name passed"
  else
    echo failed > "$out/$name.verdict"
    echo "signoff: $name FAILED, last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" | sed 's/^/    /'
  fi
}

# Build both levels to GDS, the tile's views one corner a session
step tile-build make tile-final tile-views TILE_THREADS=$threads
step top-build make top-final TOP_THREADS=$threads

# Run the sign-off command on each level, the tile first
step tile-signoff signoff run signoff/emt_tile.toml -j $threads --out build/signoff/tile
step top-signoff signoff run signoff/emt_top.toml -j $threads --out build/signoff/top

# Run the project's own checks
step reset-sim python3 scripts/reset_sim.py
step tile-scan python3 scripts/scan_shift.py emt_tile
step top-scan python3 scripts/scan_shift.py emt_top
step tile-layout python3 scripts/check_layout.py tile $tile/6_final.odb
step top-layout python3 scripts/check_layout.py top $top/6_final.odb
step flat-timing scripts/flat_timing.sh
step ir-map make ir-map

# Build the hand-off views and describe the grid as built
step views make views
step grid-report make grid-report

# Count the verdicts
expected=$(grep -c '^step ' "$0")
passed=$(grep -l passed "$out"/*.verdict 2>/dev/null | wc -l)
failed=$(grep -l failed "$out"/*.verdict 2>/dev/null | wc -l)
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "signoff: only $((passed + failed)) of $expected steps gave a verdict"
  failed=$((expected - passed))
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
