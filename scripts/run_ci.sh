#!/bin/bash
# Continuous integration checks

cd "$(dirname "$0")/.." || exit 1
rm -rf build/ci
mkdir -p build/ci
placed=build/emt_tile/results/asap7/emt_tile/base/3_place.odb
views=build/emt_tile/abstract-placed
top_placed=build/emt_top/results/asap7/emt_top/base/3_place.odb

# Run one named check, keep its log and its verdict
check() {
  local name=$1
  shift
  echo "ci: $name started"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo passed > "build/ci/$name.verdict"
    echo "ci: $name passed"
  else
    echo failed > "build/ci/$name.verdict"
    echo "ci: $name FAILED, last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# Start the function checks beside the flow
check model-test make model-test &
check reset-sim make reset-sim &
check top-function signoff run signoff/emt_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-top-function &
check tile-function signoff run signoff/emt_tile.toml --only lock,design,bench --out build/signoff/ci-tile-function &
check tile-mutant-probe make tile-mutant-probe &
check error-log-proof make error-log-proof &
check axi-paths make axi-paths &

# Take the tile through global placement and hold it to its floorplan
check tile-place make tile-place TILE_THREADS=6
check floorplan-check make tile-check
check tile-early signoff run signoff/emt_tile.toml --early $placed --out build/signoff/ci-tile-early

# Synthesize and place the top against the placed tile's views
check tile-views-placed make tile-views-placed TILE_THREADS=6
check top-synth make top-synth TOP_THREADS=6 TOP_TILE_ABSTRACT=$PWD/$views
check top-place make top-place TOP_THREADS=6 TOP_TILE_ABSTRACT=$PWD/$views

# Hold the placed top to its constraints, outline, bands and pins
check top-early signoff run signoff/emt_top.toml --early $top_placed -D tile_views=$views --out build/signoff/ci-top-early
check top-layout python3 scripts/check_layout.py top $top_placed --tile-views $views --out build/ci/layout
wait

# Count the verdicts
expected=15
passed=$(grep -l passed build/ci/*.verdict 2>/dev/null | wc -l)
failed=$(grep -l failed build/ci/*.verdict 2>/dev/null | wc -l)
if [ $((passed + failed)) -ne $expected ]; then
  echo "ci: only $((passed + failed)) of $expected checks gave a verdict"
  failed=$((expected - passed))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
