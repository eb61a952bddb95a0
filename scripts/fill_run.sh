#!/usr/bin/env bash
# Table fill run

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=""
seed=1
threads=4
min_percent=99.0
while [ $# -gt 0 ]; do
  case "$1" in
    --root) root=$(cd "$2" && pwd); shift 2 ;;
    --out) out=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --min-percent) min_percent=$2; shift 2 ;;
    *) echo "usage: $0 [--root DIR] [--out DIR] [--seed N] [--threads N] [--min-percent P]"; exit 2 ;;
  esac
done
out=$(mkdir -p "${out:-$root/build/fill-run}" && cd "${out:-$root/build/fill-run}" && pwd)

fail() {
  echo "FILL FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"

# Collect the RTL and bench files from the design description
mapfile -t sources < <(python3 - "$root/designs/emt_top.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"][:1] + design["bench"]["files"][:1] + design["files"][1:] + design["bench"]["files"][1:]:
    print(name)
EOF
)
[ ${#sources[@]} -gt 2 ] || fail "no source files read from designs/emt_top.json"

# Model the kit's clock gate behaviourally: the enable is latched while CLK is low
cat > "$out/clock_gate.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic open_q;
  always_latch if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
EOF

# Build the bench with the project's RTL
echo "fill-run: building the bench in $out/obj with $threads compile jobs"
start=$(date +%s)
cd "$root" || fail "no project at $root"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --threads 1 --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module emt_tb -o bench \
  --x-initial unique --x-assign unique --output-groups "$threads" -Itb -Irtl "$out/clock_gate.sv" \
  rtl/emt_pkg.sv tb/emt_tb_pkg.sv tb/models/fakeram7_256x256.sv "${sources[@]:2}" > "$out/verilate.log" 2>&1 ||
  fail "verilator stopped, see $out/verilate.log"
make -s -C "$out/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O2 OPT_GLOBAL=-O2 OPT_SLOW=-O1 > "$out/compile.log" 2>&1 ||
  fail "compile failed, see $out/compile.log"
echo "fill-run: built in $(( $(date +%s) - start )) s"

# Insert fresh keys until the first full insert
echo "fill-run: running +test=fill with seed $seed, log in $out/fill.log"
start=$(date +%s)
"$out/obj/bench" +verilator+seed+"$seed" +test=fill +period_ns=0.909 2>&1 | tee "$out/fill.log" |
  grep --line-buffered -E "inserts,|first full|BENCH|FIGURE"
seconds=$(( $(date +%s) - start ))

# Judge the log
last=$(grep -v '^- ' "$out/fill.log" | tail -n 1)
inserts=$(sed -n 's/^FIGURE fill_inserts //p' "$out/fill.log")
entries=$(sed -n 's/^FIGURE fill_entries //p' "$out/fill.log")
percent=$(sed -n 's/^FIGURE fill_percent //p' "$out/fill.log")
if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$out/fill.log"; then
  fail "the bench did not pass after $seconds s, see $out/fill.log"
fi
if [ -z "$inserts" ] || [ -z "$entries" ] || [ -z "$percent" ]; then
  fail "the log lacks a fill figure, see $out/fill.log"
fi

# Hold the occupancy at the first full insert to its floor
if ! awk -v got="$percent" -v floor="$min_percent" 'BEGIN { exit !(got + 0 >= floor + 0) }'; then
  fail "first full insert after $inserts inserts at $percent% of 16384 slots, below the floor of $min_percent%"
fi
echo "FILL PASS: first full insert after $inserts inserts, $entries of 16384 slots stored ($percent%, floor $min_percent%), $seconds s"
