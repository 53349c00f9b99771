#!/bin/bash
# =============================================================================
# spare_placement.sh : spare listing of every level
# =============================================================================

set -uo pipefail

if [ $# -lt 3 ] || [ $(( ($# - 1) % 2 )) -ne 0 ]; then
  echo "usage: spare_placement.sh OUTPUT_DIR LEVEL DATABASE [LEVEL DATABASE ...]"
  exit 2
fi
output=$1
shift
threads=${THREADS:-2}

mkdir -p "$output"
rm -f "$output"/*.csv "$output"/*.txt "$output"/*.log
summary=$output/summary.txt
failed=()

while [ $# -ge 2 ]; do
  level=$1
  database=$2
  shift 2

  # A B0 level is compared with its A0 level of the same run, and is skipped
  # while its database does not exist yet.
  baseline=
  if [[ $level == *_b0 ]]; then
    baseline=$output/${level%_b0}.csv
    if [ ! -f "$database" ]; then
      echo "$level: not listed, no database at $database" | tee -a "$summary"
      continue
    fi
  fi

  if [ ! -f "$database" ]; then
    echo "SPARE PLACEMENT FAIL $level: no database at $database" | tee -a "$summary"
    failed+=("$level")
    continue
  fi

  LEVEL=$level OUTPUT=$output/$level.csv BASELINE=$baseline \
    openroad -exit -no_splash -threads "$threads" -db "$database" tests/spare_placement.tcl \
    > "$output/$level.log" 2>&1
  status=$?

  if [ -f "$output/$level.txt" ]; then
    tee -a "$summary" < "$output/$level.txt"
  fi
  grep -E "SPARE PLACEMENT (DONE|FAIL)" "$output/$level.log" | tail -1 | tee -a "$summary"
  if [ $status -ne 0 ] || ! grep -q "SPARE PLACEMENT DONE" "$output/$level.log"; then
    echo "  $level: exit $status, see $output/$level.log" | tee -a "$summary"
    failed+=("$level")
  fi
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "SPARE PLACEMENT FAIL: ${failed[*]}"
  exit 1
fi
echo "SPARE PLACEMENT DONE: listings and summary in $output"
