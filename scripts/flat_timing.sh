#!/bin/bash
# Flat timing of the top and its tile copies

set -u
cd "$(dirname "$0")/.." || exit 1
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

out=${FLAT_OUT_DIR:-build/checks/flat}
tile_results=build/emt_tile/results/asap7/emt_tile/base
top_results=${FLAT_TOP_RESULTS:-build/emt_top/results/asap7/emt_top/base}
stage=6_final
development=0
tile_netlist=
top_netlist=
tile_spef=
top_spef=

usage() {
  cat <<EOF
usage: scripts/flat_timing.sh [--placed] [--tile-netlist FILE] [--top-netlist FILE]
                              [--tile-spef FILE] [--top-spef FILE]
  --placed  development run on both placed databases, without parasitics
EOF
  exit 2
}

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --placed) development=1; stage=3_place ;;
    --tile-netlist) tile_netlist=${2:?}; shift ;;
    --top-netlist) top_netlist=${2:?}; shift ;;
    --tile-spef) tile_spef=${2:?}; shift ;;
    --top-spef) top_spef=${2:?}; shift ;;
    *) usage ;;
  esac
  shift
done

if [ $development = 1 ]; then
  verdict_label="flat timing (DEVELOPMENT RUN, placed netlists, no parasitics)"
else
  verdict_label="flat timing"
fi
mkdir -p $out
rm -f $out/summary.txt

# Stop with a failed verdict
fail() {
  {
    echo "Flat timing of emt_top with eight emt_tile copies"
    echo
    echo "$verdict_label: FAIL $*"
  } > $out/summary.txt
  echo "$verdict_label: FAIL $*"
  exit 1
}

# Find a level's netlist, writing it from the database if needed
netlist() {
  local level=$1 results=$2 written=$out/netlists/$1_$stage.v
  if [ -f $results/$stage.v ]; then
    echo $results/$stage.v
  elif [ -f $results/$stage.odb ]; then
    if [ ! $written -nt $results/$stage.odb ]; then
      mkdir -p $out/netlists
      echo "flat timing: writing the $level netlist from $results/$stage.odb" >&2
      echo "read_db $results/$stage.odb
write_verilog $written" > $out/netlists/write_$level.tcl
      if ! openroad -no_init -no_splash -exit -threads 2 $out/netlists/write_$level.tcl \
          > $out/netlists/write_$level.log 2>&1; then
        echo "flat timing: openroad failed, see $out/netlists/write_$level.log" >&2
        return 1
      fi
    fi
    echo $written
  else
    return 1
  fi
}

# Collect the inputs
[ -n "$tile_netlist" ] || tile_netlist=$(netlist tile $tile_results) || fail "no tile netlist or database at $tile_results/$stage"
[ -n "$top_netlist" ] || top_netlist=$(netlist top $top_results) || fail "no top netlist or database at $top_results/$stage"
for file in $tile_netlist $top_netlist; do
  [ -f $file ] || fail "missing netlist $file"
done
if [ $development = 0 ]; then
  tile_spef=${tile_spef:-$tile_results/6_final.spef}
  top_spef=${top_spef:-$top_results/6_final.spef}
  for file in $tile_spef $top_spef; do
    [ -f $file ] || fail "missing SPEF $file"
  done
fi
echo "flat timing: tile $tile_netlist ${tile_spef:-(no SPEF)}"
echo "flat timing: top  $top_netlist ${top_spef:-(no SPEF)}"

# Join the top's and the copies' parasitics into one flat SPEF
# Read one by one, a net that crosses a tile's edge keeps only one side's
# wire in OpenSTA (scripts/flat_spef.py).
flat_spef=
if [ $development = 0 ]; then
  flat_spef=$out/flat.spef
  rm -f $flat_spef
  python3 scripts/flat_spef.py $top_spef $tile_spef $flat_spef u_tile_0 u_tile_1 u_tile_2 u_tile_3 \
    u_tile_4 u_tile_5 u_tile_6 u_tile_7 || fail "could not join $top_spef and $tile_spef into one flat SPEF"
fi

# Run one sta session for each mode and corner
sessions="func_ss func_ff shift_ss shift_ff"
for session in $sessions; do
  folder=$out/$session
  rm -rf $folder
  mkdir -p $folder
  start=$(date +%s)
  FLAT_MODE=${session%_*} FLAT_CORNER=${session#*_} FLAT_OUT=$folder FLAT_DEVELOPMENT=$development \
    FLAT_TILE_NETLIST=$tile_netlist FLAT_TOP_NETLIST=$top_netlist \
    FLAT_SPEF=$flat_spef \
    sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl 2>&1 \
    | tee $folder/sta.log | grep --line-buffered -e "^flat timing" -e "^Error"
  echo ${PIPESTATUS[0]} > $folder/status
  echo $(( $(date +%s) - start )) > $folder/seconds
done

# Read a figure of a session
figure() {
  awk -v key=$2 '$1 == key {print $2}' $out/$1/figures.txt 2>/dev/null
}

# Judge the sessions
problems=()
for session in $sessions; do
  if [ "$(cat $out/$session/status)" != 0 ] || [ "$(figure $session complete)" != 1 ]; then
    problems+=("$session did not finish ($(grep -m1 '^Error' $out/$session/sta.log || echo "see $out/$session/sta.log"))")
    continue
  fi
  for check in setup hold; do
    wns=$(figure $session ${check}_wns)
    awk -v value=$wns 'BEGIN {exit !(value < 0)}' \
      && problems+=("$session $check WNS $wns ps over $(figure $session ${check}_violations) endpoints")
  done
  unclocked=$(figure $session unclocked)
  [ "$unclocked" = 0 ] || problems+=("$session $unclocked of $(figure $session registers) registers without a clock")
  if [ ${session%_*} = func ]; then
    banks=$(figure $session window_banks)
    outside=$(figure $session window_outside)
    if [ "$banks" != 32 ] || [ "$outside" != 0 ]; then
      problems+=("$session R15 window $(figure $session window_min) to $(figure $session window_max) ps, $outside of $banks banks outside 10 to 200 ps")
    fi
  fi
  if [ $development = 0 ]; then
    unannotated=$(figure $session unannotated)
    partial=$(figure $session partially_annotated)
    if [ "$unannotated" != 0 ] || [ "$partial" != 0 ]; then
      problems+=("$session parasitics missing on $unannotated drivers and partly on $partial")
    fi
  fi
done

# Find the worst figures over the sessions
worst() {
  local key=$1 best= where=
  for session in $sessions; do
    value=$(figure $session $key)
    [ -n "$value" ] || continue
    if [ -z "$best" ] || awk -v a=$value -v b=$best 'BEGIN {exit !(a < b)}'; then
      best=$value
      where=$session
    fi
  done
  if [ -n "$best" ]; then
    echo "$best ps ($where)"
  else
    echo none
  fi
}
low=$(for session in $sessions; do figure $session window_min; done | grep -vx -e - | sort -g | head -1)
high=$(for session in $sessions; do figure $session window_max; done | grep -vx -e - | sort -g | tail -1)
figures="setup WNS $(worst setup_wns), hold WNS $(worst hold_wns), hold inside tiles $(worst inside_hold_worst), R15 window ${low:-none} to ${high:-none}${low:+ ps}"
if [ ${#problems[@]} = 0 ]; then
  verdict="$verdict_label: PASS $figures"
else
  verdict="$verdict_label: FAIL $(IFS=';'; echo "${problems[*]}" | sed 's/;/; /g'). $figures"
fi

# Write the summary
{
  echo "Flat timing of emt_top with eight emt_tile copies"
  echo
  [ $development = 1 ] && echo "DEVELOPMENT RUN: placed netlists and ideal wires, not a sign-off result." && echo
  echo "Tile netlist  $tile_netlist"
  echo "Tile SPEF     ${tile_spef:-none}"
  echo "Top netlist   $top_netlist"
  echo "Top SPEF      ${top_spef:-none}"
  echo "Flat SPEF     ${flat_spef:-none} (both joined by scripts/flat_spef.py)"
  echo "Bank view     fakeram7_256x256.lib, typical only, with a 10% cell derate at both corners"
  echo
  printf "%-9s %9s %12s %6s %9s %12s %6s %8s %9s %8s %8s %8s %9s %6s\n" session setup "setup TNS" count \
    hold "hold TNS" count inside unclocked "R15 min" "R15 max" outside "SPEF warn" time
  for session in $sessions; do
    printf "%-9s %9s %12s %6s %9s %12s %6s %8s %9s %8s %8s %8s %9s %5ss\n" $session \
      "$(figure $session setup_wns)" "$(figure $session setup_tns)" "$(figure $session setup_violations)" \
      "$(figure $session hold_wns)" "$(figure $session hold_tns)" "$(figure $session hold_violations)" \
      "$(figure $session inside_hold_worst)" "$(figure $session unclocked)" \
      "$(figure $session window_min)" "$(figure $session window_max)" "$(figure $session window_outside)" \
      "$(grep -c '\.spef line' $out/$session/sta.log)" "$(cat $out/$session/seconds)"
  done
  echo
  echo "Slacks and arrivals are in ps, and the counts are violating endpoints. Inside is the worst"
  echo "hold between registers of one tile copy. Unclocked counts registers that no clock reaches at"
  echo "their active edge. The R15 window is judged in the functional mode, and outside counts banks"
  echo "whose tile registers are clocked less than 10 or more than 200 ps after them. SPEF warn"
  echo "counts the SPEF reader's warnings, such as those for the outputs of tile 7 that the top"
  echo "leaves open, and is not judged."
  for session in $sessions; do
    echo
    echo "----"
    cat $out/$session/report.txt 2>/dev/null || echo "$session wrote no report"
  done
  echo
  echo "$verdict"
} > $out/summary.txt

echo "flat timing: summary in $out/summary.txt"
echo "$verdict"
[ ${#problems[@]} = 0 ]
