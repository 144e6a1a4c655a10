#!/usr/bin/env bash
# the checks of every landing; prints one line a check and a closing count
set -u
cd "$(dirname "$0")/.."

export TMPDIR=${TMPDIR:-/tmp}
python=${PYTHON:-/usr/bin/python3}
jobs=${CI_CORES:-6}
mkdir -p build/ci
rm -f build/ci/*.status

# one check: its log, and a status line that the summary reads
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "pass $name $((SECONDS - start))" > "build/ci/$name.status"
  else
    echo "FAIL $name $((SECONDS - start))" > "build/ci/$name.status"
    return 1
  fi
}

# a signoff verdict other than PASS, PARTIAL or OPEN fails the step
signoff_step() {
  local out
  out=$(signoff "$@" 2>&1)
  local status=$?
  echo "$out"
  [ $status -eq 0 ] && echo "$out" | tail -n 1 | grep -q -E '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# function checks of every level, mutants included
function_checks() {
  step model "$python" -m model.selftest
  step four-state scripts/four_state.sh
  step reset-structure "$python" scripts/reset_structure.py
  for level in ssa_tile ssa_merge ssa_top; do
    step "function-$level" signoff_step run signoff/$level.toml --only lock,design,bench,mutants \
      -j "$jobs" --out build/signoff/ci-function-$level
  done
}

# the partitions through placement, held to their floorplans and constraints;
# the top on their placed views, its constraints judged on its netlist
partition_checks() {
  local level=$1
  step "place-$level" make "place-$level" || return
  step "floorplan-$level" env LEVEL=$level ODB=build/$level/results/asap7/$level/base/3_place.odb \
    openroad -exit -no_init scripts/check_floorplan.tcl
  step "early-$level" signoff_step run signoff/$level.toml --early build/$level/results/asap7/$level/base/3_place.odb \
    -j 4 --out build/signoff/ci-early-$level
}

flow_checks() {
  partition_checks ssa_tile &
  partition_checks ssa_merge &
  wait
  step synth-ssa_top make synth-ssa_top ABSTRACT_STAGE=place || return
  step early-ssa_top signoff_step run signoff/ssa_top.toml --early build/ssa_top/results/asap7/ssa_top/base/1_2_yosys.v \
    -j 4 --out build/signoff/ci-early-ssa_top
}

function_checks &
flow_checks &
wait

passed=0
failed=0
for status in build/ci/*.status; do
  read -r verdict name seconds < "$status"
  echo "$verdict  $name ($seconds s)"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 15 "build/ci/$name.log" | sed 's/^/      /'
  fi
done
# a check that did not run counts as failed
expected=12
if [ $((passed + failed)) -lt $expected ]; then
  echo "$((expected - passed - failed)) checks did not run"
  failed=$((expected - passed))
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
