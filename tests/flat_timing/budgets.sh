#!/usr/bin/env bash
# =============================================================================
# budgets.sh : partition port budgets from flat timing, SS and FF
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
source tests/flat_timing/inputs.sh

work=${OUTPUT:-$build/own/budgets}
mkdir -p "$work"
rm -f "$work"/budgets_*.txt "$work"/*.log

for level in moire_bank moire_lookup moire_l1d; do
  prepare_level "$level" || { echo "PORT BUDGETS FAIL: no inputs of $level"; exit 1; }
done
stitch_flat "$build/own/flat.spef" || { echo "PORT BUDGETS FAIL: SPEF not stitched"; exit 1; }

netlists="${level_netlist[moire_bank]} ${level_netlist[moire_lookup]} ${level_netlist[moire_l1d]}"
status=0
for corner in SS FF; do
  PLATFORM_DIR=$platform CORNER=$corner MODE=func TOP=moire_l1d NETLISTS="$netlists" \
    SPEFS="- $build/own/flat.spef" SDC=constraints/moire_l1d.func.sdc CLOCK_TREE_BUILT=1 OUTPUT_DIR=$work \
    sta -no_init -no_splash -exit tests/flat_timing/budgets.tcl > "$work/$corner.log" 2>&1 &
done
for job in $(jobs -p); do
  wait "$job" || status=1
done

for corner in SS FF; do
  if ! grep -q "^BUDGETS written" "$work/$corner.log"; then
    tail -5 "$work/$corner.log"
    status=1
  fi
done
if [ $status -ne 0 ]; then
  echo "PORT BUDGETS FAIL: see $work"
  exit 1
fi
cat "$work"/budgets_SS.txt
tail -n +2 "$work"/budgets_FF.txt
