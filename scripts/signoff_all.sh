#!/bin/bash
# Full sign-off of both levels
#
# Three phases, each with steps side by side where they share no files:
#   1. the tile to GDS and its views (8 threads, as tile run 005);
#   2. the top to GDS (12 threads), beside the tile's sign-off and the
#      tile's and RTL's own checks;
#   3. the top's sign-off (8 jobs) and then its IR map, which reads the
#      sign-off's power report, beside the top's own checks, flat timing,
#      the views and the grid report.
# Thread counts are pinned, since a run repeats exactly only at the same
# count. Every sign-off run records its figures in runs/signoff.csv.

cd "$(dirname "$0")/.." || exit 1
out=build/signoff-all
rm -rf "$out"
mkdir -p "$out"
tile=build/emt_tile/results/asap7/emt_tile/base
top=build/emt_top/results/asap7/emt_top/base
tile_threads=${SIGNOFF_TILE_THREADS:-8}
top_threads=${SIGNOFF_TOP_THREADS:-12}
side_jobs=${SIGNOFF_SIDE_JOBS:-3}
top_jobs=${SIGNOFF_TOP_JOBS:-8}

# Run one named step, keep its log and its verdict
step() {
  local name=$1
  shift
  echo "signoff: $name started $(date +%H:%M:%S)"
  if "$@" > "$out/$name.log" 2>&1; then
    # Name the verdict of a sign-off run with open items, which exits 0
    if tail -n 1 "$out/$name.log" | grep -q '^SIGNOFF OPEN'; then
      echo open > "$out/$name.verdict"
      echo "signoff: $name OPEN (items on the pending list failed) $(date +%H:%M:%S)"
      return
    fi
    echo passed > "$out/$name.verdict"
    echo "signoff: $name passed $(date +%H:%M:%S)"
  else
    echo failed > "$out/$name.verdict"
    echo "signoff: $name FAILED $(date +%H:%M:%S), last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" | sed 's/^/    /'
  fi
}

# Phase 1: the tile to GDS, its views one corner a session
step tile-build make tile-final tile-views TILE_THREADS=$tile_threads

# Phase 2: the top to GDS, beside the tile's sign-off and own checks
step top-build make top-final TOP_THREADS=$top_threads &
(
  step tile-signoff signoff run signoff/emt_tile.toml -j $side_jobs --record --out build/signoff/tile
  step reset-sim python3 scripts/reset_sim.py
  step tile-scan python3 scripts/scan_shift.py emt_tile
  step tile-layout python3 scripts/check_layout.py tile $tile/6_final.odb
) &
wait

# Phase 3: the top's sign-off, beside its own checks
(
  step top-signoff signoff run signoff/emt_top.toml -j $top_jobs --record --out build/signoff/top
  step ir-map make ir-map
) &
(
  step top-scan python3 scripts/scan_shift.py emt_top
  step top-layout python3 scripts/check_layout.py top $top/6_final.odb
  step tile-clock-pins make tile-clock-pins
  step flat-timing scripts/flat_timing.sh
  # The views and the grid report read the built databases only
  step views make views
  step grid-report make grid-report
) &
wait

# Count the verdicts
expected=$(grep -c '^ *step ' "$0")
passed=$(grep -l passed "$out"/*.verdict 2>/dev/null | wc -l)
open=$(grep -l open "$out"/*.verdict 2>/dev/null | wc -l)
failed=$(grep -l failed "$out"/*.verdict 2>/dev/null | wc -l)
if [ $((passed + open + failed)) -ne "$expected" ]; then
  echo "signoff: only $((passed + open + failed)) of $expected steps gave a verdict"
  failed=$((expected - passed - open))
fi
echo "signoff: $passed passed, $open open (see signoff/pending), $failed failed"
[ "$failed" -eq 0 ]
