#!/bin/sh
# a core reset pulse shorter than a cycle in mid-drain, in three runs
# (tb/reset/ssa_reset_pulse_tb.sv): no drain beat leaves after the reset
# usage: scripts/reset_pulse.sh [CASE]...
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${RESET_PULSE_BUILD:-build/own_checks/reset_pulse}
cases="plain merge_late single_cycle"
if [ $# -gt 0 ]; then
  cases="$*"
fi

sources="$(scripts/rtl_sources.sh) tb/reset/ssa_reset_pulse_tb.sv"

mkdir -p "$build"
log=$build/compile.log
if ! iverilog -g2012 -I tb -o "$build/reset_pulse.vvp" -s ssa_reset_pulse_tb $sources > "$log" 2>&1; then
  grep -i error "$log" | head -20
  echo "RESET-PULSE FAIL: compile, see $log"
  exit 1
fi
unsupported=$(grep -i sorry "$log" | grep -v 'constant selects in always_\* processes are not fully supported' || true)
if [ -n "$unsupported" ]; then
  echo "$unsupported" | head -20
  echo "RESET-PULSE FAIL: constructs that Icarus does not support, see $log"
  exit 1
fi

status=0
for case in $cases; do
  run=$build/$case.log
  timeout 300 vvp -n "$build/reset_pulse.vvp" +case="$case" > "$run" 2>&1 || true
  grep -e '^RESET-PULSE' "$run" | grep -v -e 'PASS$' -e 'FAIL$' | head -5 || true
  if [ "$(tail -n 2 "$run" | grep -c '^RESET-PULSE PASS$')" -ne 1 ] || grep -q '^RESET-PULSE ERROR' "$run"; then
    echo "$case: RESET-PULSE FAIL, see $run"
    status=1
  else
    echo "$case: RESET-PULSE PASS"
  fi
done
exit $status
