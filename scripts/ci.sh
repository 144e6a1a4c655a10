#!/usr/bin/env bash
# the checks of every landing; prints one line a check and a closing count
set -u
cd "$(dirname "$0")/.."

export TMPDIR=${TMPDIR:-/tmp}
python=${PYTHON:-/usr/bin/python3}
jobs=${CI_CORES:-6}
STEPS=build/ci
mkdir -p $STEPS
rm -f $STEPS/*.status

. scripts/steps.sh

# function checks of every level, mutants included
function_checks() {
  step model "$python" -m model.selftest
  step four-state scripts/four_state.sh
  step reset-structure "$python" scripts/reset_structure.py
  for level in ssa_tile ssa_merge ssa_top; do
    step "function-$level" signoff_step run signoff/$level.toml --only lock,design,bench,coverage,mutants \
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

summary ci 14
