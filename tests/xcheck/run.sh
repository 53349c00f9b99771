#!/usr/bin/env bash
# =============================================================================
# run.sh : four-state power-on simulation of the top level
# =============================================================================

set -uo pipefail

rtl=${1:-rtl}
name=${2:-rtl}
netlists=("${@:3}")
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${BUILD:-build}
work=$build/checks/xcheck/$name

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

mkdir -p "$work"

# The design's own file list, with rtl/ replaced by the given folder. The kit
# cells that the RTL instantiates come from the bench's cell models.
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "design.json not read"
files=$(for file in $files; do echo "$rtl/${file#rtl/}"; done)
cells=$(ls tb/cells/*.v)

# Each partition netlist given takes the place of the RTL file of its module.
# Their cells are modelled from the platform's typical Liberty, and the
# bench's models serve only the cells that Liberty gives no function.
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "netlist $netlist not found"
  module=$(grep -m1 -oP '^module \K\w+' "$netlist") || fail "no module in $netlist"
  files=$(for file in $files; do grep -q "^module $module\b" "$file" || echo "$file"; done)
  echo "Netlist of $module: $netlist"
done
if [ ${#netlists[@]} -gt 0 ]; then
  platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
  libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_2*.lib* \
                | grep -v 250407)
  script=$(for library in $libraries; do printf 'read_liberty -ignore_miss_func %s; ' "$library"; done)
  yosys -q -p "$script write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
    || fail "cell models not built from Liberty"
  cells="$work/cells.v $(for model in tb/cells/*.v; do
    grep -q "^module $(basename "$model" .v)(" "$work/cells.v" || echo "$model"; done)"
fi

iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb \
  $files "${netlists[@]}" "$rtl"/macro_models/*.v $cells tests/xcheck/xcheck_tb.sv \
  > "$work/compile.log" 2>&1 || {
    grep -E "error|Unknown" "$work/compile.log" | grep -v "System task" | head -20
    fail "Icarus does not build the RTL"
  }

# Icarus widens the sensitivity of some always_comb blocks and says so.
echo "Icarus notes: $(grep -c "sorry" "$work/compile.log") (see $work/compile.log)"

vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1
grep -v "^VCD\|\$finish called" "$work/xcheck.log" | tail -40

verdict=$(grep "^XCHECK" "$work/xcheck.log" | tail -1)
[ -n "$verdict" ] || fail "simulation gave no verdict"
[[ $verdict == "XCHECK PASS"* ]]
