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

mkdir -p "$build"
scripts/icarus_build.sh ssa_reset_pulse_tb tb/reset/ssa_reset_pulse_tb.sv "$build/reset_pulse.vvp" RESET-PULSE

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
