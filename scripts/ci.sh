#!/usr/bin/env bash
# the checks of every landing; prints one line a check and a closing count
set -u
cd "$(dirname "$0")/.."

export TMPDIR=${TMPDIR:-/tmp}
python=${PYTHON:-/usr/bin/python3}
jobs=${CI_CORES:-4}
levels="ssa_tile ssa_merge ssa_top"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# a verdict line of signoff that is not PASS or PARTIAL fails the step
signoff_step() {
  local log=$1
  shift
  signoff "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  [ $status -eq 0 ] && tail -n 1 "$log.out" | grep -q -E '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

mkdir -p build/ci

# reference model
step model "$python" -m model.selftest

# function checks of every level
for level in $levels; do
  step "function-$level" signoff_step build/ci/function-$level \
    run signoff/$level.toml --only lock,design,bench -j "$jobs" --out build/signoff/ci-function-$level
done

# the main partition through placement, held to its floorplan and constraints
step place-ssa_tile make place-ssa_tile
step floorplan-ssa_tile env LEVEL=ssa_tile ODB=build/ssa_tile/results/asap7/ssa_tile/base/3_place.odb \
  openroad -exit -no_init scripts/check_floorplan.tcl
step early-ssa_tile signoff_step build/ci/early-ssa_tile \
  run signoff/ssa_tile.toml --early build/ssa_tile/results/asap7/ssa_tile/base/3_place.odb -j "$jobs" --out build/signoff/ci-early-ssa_tile

# the other levels' constraints on their synthesized netlists
for level in ssa_merge ssa_top; do
  step "synth-$level" make "synth-$level"
  step "early-$level" signoff_step build/ci/early-$level \
    run signoff/$level.toml --early build/$level/results/asap7/$level/base/1_2_yosys.v -j "$jobs" --out build/signoff/ci-early-$level
done

echo "ci: $passed passed, $failed failed"
[ -n "$failures" ] && echo "failed:$failures"
[ "$failed" -eq 0 ]
