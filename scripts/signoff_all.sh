#!/bin/bash
# Full sign-off of release 1.0 and of its functional ECO
#
# Four phases, each with steps side by side where they share no files:
#   1. the tile to GDS and its views (8 threads, as tile run 005);
#   2. the top to GDS (12 threads) and then its functional ECO (8 threads),
#      beside the tile's sign-off and the tile's and RTL's own checks;
#   3. release 1.0's top sign-off (8 jobs) and then its IR map, which reads
#      the sign-off's power report, beside the top's own checks, flat timing
#      and release 1.0's views;
#   4. the ECO top's sign-off (8 jobs), the own BDD proof of the registers
#      that its equiv leaves undecided, and then its IR map, beside its own
#      checks, flat timing, release 1.1's views and the grid report.
# Thread counts are pinned, since a run repeats exactly only at the same
# count. Every sign-off run records its figures in runs/signoff.csv.

cd "$(dirname "$0")/.." || exit 1
out=build/signoff-all
rm -rf "$out"
mkdir -p "$out"
tile=build/emt_tile/results/asap7/emt_tile/base
top=build/emt_top/results/asap7/emt_top/base
eco=build/emt_top_eco/results/asap7/emt_top/eco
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
    # A sign-off run with open items exits 0: name its verdict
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

# Phase 2: the top to GDS and its ECO, beside the tile's sign-off and own checks
(
  step top-build make top-final TOP_THREADS=$top_threads
  step eco-build make eco eco-final
) &
(
  step tile-signoff signoff run signoff/emt_tile.toml -j $side_jobs --record --out build/signoff/tile
  step reset-sim python3 scripts/reset_sim.py
  step eco-reset-sim bash -c "make eco-src && python3 scripts/reset_sim.py --design designs/emt_top_eco.json --out build/checks/reset-eco"
  step eco-mutant-proofs make eco-mutant-proofs
  step tile-scan python3 scripts/scan_shift.py emt_tile
  step tile-layout python3 scripts/check_layout.py tile $tile/6_final.odb
) &
wait

# Phase 3: release 1.0's top sign-off, beside its own checks
(
  step top-signoff signoff run signoff/emt_top.toml -j $top_jobs --record --out build/signoff/top
  step ir-map make ir-map
) &
(
  step top-scan python3 scripts/scan_shift.py emt_top
  step top-layout python3 scripts/check_layout.py top $top/6_final.odb
  step flat-timing scripts/flat_timing.sh
  step views-1.0 make views-1.0
) &
wait

# Phase 4: the ECO top's sign-off, beside its own checks
(
  step eco-signoff signoff run signoff/emt_top_eco.toml -j $top_jobs --record --out build/signoff/top-eco
  # The own proof of the registers that equiv leaves undecided, from its points.txt
  step eco-equiv-own make eco-equiv-own
  step eco-ir-map env IR_TOP_ODB=$eco/6_final.odb IR_TOP_POWER=build/signoff/top-eco/power/instances.tsv \
    IR_OUT=build/checks/ir-eco make ir-map
) &
(
  step eco-scan python3 scripts/scan_shift.py emt_top --odb $eco/6_final.odb --out build/checks/scan/emt_top_eco
  step eco-layout python3 scripts/check_layout.py top $eco/6_final.odb --out build/checks/layout-eco
  step eco-flat-timing env FLAT_TOP_RESULTS=$eco FLAT_OUT_DIR=build/checks/flat-eco scripts/flat_timing.sh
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
