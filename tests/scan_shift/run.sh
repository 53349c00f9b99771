#!/usr/bin/env bash
# =============================================================================
# run.sh : scan shift simulation of a placed or final level
# =============================================================================

set -uo pipefail

level=${1:?level name}
database=${2:-}
name=${3:-$level}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${BUILD:-build}
jobs=${THREADS:-3}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
work=$build/checks/scan_shift/$name
cells=$build/checks/scan_shift/cells.v

fail() {
  echo "SCAN SHIFT FAIL $level: $*"
  exit 1
}

# Folder of a level. The top builds in build/moire_l1d or build/top.
level_dir() {
  local dir
  for dir in "$build/$1" $([ "$1" = moire_l1d ] && echo "$build/top"); do
    ls "$dir"/[0-9]_*.odb > /dev/null 2>&1 && { echo "$dir"; return; }
  done
  echo "$build/$1"
}

# Newest stage database of a level.
newest_database() {
  ls "$(level_dir "$1")"/[0-9]_*.odb 2> /dev/null | sort -V | tail -1
}

mkdir -p "$work"
rm -f "$work"/*.v "$work"/*.chains "$work"/*.svh "$work"/*.clock_gates

# -----------------------------------------------------------------------------
# Netlists and chain tables
# -----------------------------------------------------------------------------

# The top's chains cross the partitions, whose tables are written first.
levels=$level
[ "$level" = moire_l1d ] && levels="moire_bank moire_lookup moire_l1d"

# A level that has its final netlist is simulated on it, with the chain table
# from its final database. FINAL=1 makes that netlist a must.
declare -A databases netlists physical
for part in $levels; do
  dir=$(level_dir "$part")
  if [ "$part" = "$level" ] && [ -n "$database" ]; then
    databases[$part]=$database
  elif [ -f "$dir/8_final.v" ] && [ -f "$dir/8_final.odb" ]; then
    databases[$part]=$dir/8_final.odb
    netlists[$part]=$dir/8_final.v
  elif [ "${FINAL:-0}" = 1 ]; then
    fail "no final netlist and database for $part in $dir"
  else
    databases[$part]=$(newest_database "$part")
  fi
  [ -f "${databases[$part]}" ] || fail "no database for $part"
done

for part in $levels; do
  echo "Database of $part: ${databases[$part]}"
  OUTPUT_DIR=$work NETLIST=${netlists[$part]:-} openroad -exit -no_splash -threads 2 -db "${databases[$part]}" \
    tests/scan_shift/netlist.tcl > "$work/$part.netlist.log" 2>&1 \
    || { tail -5 "$work/$part.netlist.log"; fail "netlist of $part not written"; }
  echo "Netlist of $part: ${netlists[$part]:-written from the database}"
  block=$(sed -n 's/^Block //p' "$work/$part.netlist.log")
  netlists[$part]=${netlists[$part]:-$work/$block.v}
  physical[$part]=$work/$block.physical.v
  grep "^Chain" "$work/$part.netlist.log"
done

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Standard cells are modelled from the platform's typical Liberty, read in place.
if [ ! -s "$cells" ]; then
  libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_2*.lib* \
                | grep -v 250407)
  script=$(for library in $libraries; do printf 'read_liberty -ignore_miss_func %s; ' "$library"; done)
  yosys -q -p "$script write_verilog -noattr $cells.part" > "$work/cells.log" 2>&1 \
    && mv "$cells.part" "$cells" || fail "cell models not built from Liberty"
fi

{
  echo "\`include \"$root/tests/scan_shift/clock_gate.v\""
  sort -u "$work"/*.clock_gates | sed 's/.*/`CLOCK_GATE(&)/'
} > "$work/clock_gates.v"

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

sources=$(for part in $levels; do echo "${netlists[$part]} ${physical[$part]}"; done)

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --top-module scan_shift_tb --Mdir "$work/obj" -j "$jobs" -I"$work" \
  tests/scan_shift/scan_shift_tb.sv "$work/clock_gates.v" "$cells" rtl/macro_models/*.v $sources \
  > "$work/verilator.log" 2>&1 || { tail -20 "$work/verilator.log"; fail "bench not built"; }

"$work/obj/Vscan_shift_tb" > "$work/shift.log" 2>&1
grep "^Chain" "$work/shift.log"

verdict=$(grep "^SCAN SHIFT" "$work/shift.log" | tail -1)
[ -n "$verdict" ] || { tail -5 "$work/shift.log"; fail "bench gave no verdict"; }
echo "$verdict"

# Verilator keeps one driver of a signal that has two, so such a netlist
# can pass with a chain output that is also tied off.
multiple=$(grep "^%Warning-MULTIDRIVEN" "$work/verilator.log" | head -3)
[ -z "$multiple" ] || { echo "$multiple"; fail "a signal of the netlist has more than one driver"; }
[[ $verdict == "SCAN SHIFT PASS"* ]]
