#!/usr/bin/env bash
# every level from its RTL to GDS, then the sign-off command and the project's own checks
set -u
cd "$(dirname "$0")/.."

export TMPDIR=${TMPDIR:-/tmp}
python=${PYTHON:-/usr/bin/python3}
STEPS=build/signoff_steps
mkdir -p $STEPS
rm -f $STEPS/*.status

# only a pass is signed off
ACCEPTED=PASS
. scripts/steps.sh

# the top's routed database is the one after its change
results() {
  if [ "$1" = ssa_top ]; then
    echo "build/$1/results/asap7/$1/eco"
  else
    echo "build/$1/results/asap7/$1/base"
  fi
}

# layouts: the partitions side by side, each with its hand-over views, which its sign-off compares
# with the committed ones; then the top on their routed views
step layout-ssa_tile make place-ssa_tile timing-ssa_tile views-ssa_tile &
step layout-ssa_merge make place-ssa_merge timing-ssa_merge views-ssa_merge &
wait

# the partitions' sign-off and own checks run beside the top's layout, on the three cores that
# its twelve threads leave; the top's sign-off comes after them, since its levels check reads
# their verdicts
own_checks() {
  local level=$1
  step "scan-shift-$level" scripts/scan_shift.sh $level
  step "floorplan-$level" env LEVEL=$level ODB=$(results $level)/6_final.odb \
    openroad -exit -no_init scripts/check_floorplan.tcl
  step "slvt-$level" openroad -exit -no_init -db $(results $level)/6_final.odb flow/scripts/slvt_share.tcl
}
(
  for level in ssa_tile ssa_merge; do
    step "signoff-$level" signoff_step run signoff/$level.toml -j 3
    own_checks $level
  done
) &
partitions=$!
step layout-ssa_top make place-ssa_top timing-ssa_top
wait $partitions
# the netlists and parasitics of every level, which the top's faults of flat timing and the clock check need
step hierarchy-views make hierarchy-views
# the top's hand-over views, with its own LEF and Liberty views, ahead of its sign-off, which
# compares them with the committed ones
step views-ssa_top make views-ssa_top
step signoff-ssa_top signoff_step run signoff/ssa_top.toml -j 14
own_checks ssa_top
# stands in for the top's drc item rule/M4.W.3 (signoff/pending): its markers must all lie on the
# memories inside the partitions, which the top's drc leaves empty
step drc-nested-ssa_top "$python" scripts/nested_macro_markers.py build/signoff/ssa_top/drc/violations.txt M4.W.3 \
  $(results ssa_top)/6_final.def $(results ssa_tile)/6_final.def $(results ssa_merge)/6_final.def
step four-state scripts/four_state.sh
step reset-structure "$python" scripts/reset_structure.py

# across the hierarchy
step flat-timing make flat-timing
step clock-skew make clock-skew

summary signoff 22
