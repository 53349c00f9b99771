#!/usr/bin/env bash
# =============================================================================
# probes.sh : bench runs with the bound lookup checks
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${BUILD:-build}/checks/probes
mkdir -p "$work"

fail() {
  echo "PROBES FAIL: $*"
  exit 1
}

# The bench's sources and runs from design.json, with the probes added last
files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
  || fail "design.json not read"
runs=$(python3 -c "import json; print(' '.join(a.replace(' ', '#') for a in json.load(open('design.json'))['bench']['plusargs']))")

verilator --binary --timing --timescale 1ns/1ps -j 3 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --top-module moire_tb --Mdir "$work/obj" -o bench \
  rtl/macro_models/*.v tb/cells/*.v $files tb/moire_tb_probes.sv \
  > "$work/build.log" 2>&1 || {
    grep -E "%Error" "$work/build.log" | head -20
    fail "the probe build does not compile"
  }

status=0
for run in $runs; do
  name=${run//+/}
  name=${name//#/,}
  "$work/obj/bench" +verilator+seed+1 ${run//#/ } +period_ns=1.111 > "$work/$name.log" 2>&1
  verdict=$(grep "^BENCH" "$work/$name.log" | tail -1)
  echo "$name: ${verdict:-no verdict}"
  [[ $verdict == "BENCH PASS" ]] || status=1
done

[ $status -eq 0 ] && echo "PROBES PASS" || echo "PROBES FAIL: see $work"
exit $status
