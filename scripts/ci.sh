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
  step reset-pulse scripts/reset_pulse.sh
  step reset-pulse-drop build/drop/tree/scripts/reset_pulse.sh
  for level in ssa_tile ssa_merge ssa_top ssa_tile_drop ssa_merge_drop ssa_top_drop; do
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

# the drop's tile, placed in its copy of the tree (flow/drop.mk)
drop_tile_checks() {
  local odb=build/drop/ssa_tile/results/asap7/ssa_tile/base/3_place.odb
  step place-ssa_tile-drop make drop-place-ssa_tile || return
  step floorplan-ssa_tile-drop env -C build/drop/tree LEVEL=ssa_tile ODB=build/ssa_tile/results/asap7/ssa_tile/base/3_place.odb \
    openroad -exit -no_init scripts/check_floorplan.tcl
  step early-ssa_tile-drop signoff_step run signoff/ssa_tile_drop.toml --early $odb -j 4 --out build/signoff/ci-early-ssa_tile_drop
}

flow_checks() {
  partition_checks ssa_tile &
  partition_checks ssa_merge &
  drop_tile_checks &
  wait
  step synth-ssa_top make synth-ssa_top ABSTRACT_STAGE=place || return
  step early-ssa_top signoff_step run signoff/ssa_top.toml --early build/ssa_top/results/asap7/ssa_top/base/1_2_yosys.v \
    -j 4 --out build/signoff/ci-early-ssa_top
}

# the drop's copy of the tree, which its function and flow checks read
step drop-tree make drop-tree || true
function_checks &
flow_checks &
wait

summary ci 23
