#!/bin/sh
# pe of both revisions and the base tile, synthesized and timed at the slow corner in RVT and LVT
set -e

out=build/tile_rtl/trials
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p $out/drop

# the drop widens the activation operand to 9 bits and changes nothing else in the pe
sed 's/ACT_WIDTH = 8;/ACT_WIDTH = 9;/' rtl/common/ssa_pkg.sv > $out/drop/ssa_pkg.sv
grep -q 'ACT_WIDTH = 9;' $out/drop/ssa_pkg.sv

for vt in RVT LVT; do
  export TRIAL_VT=$vt

  for revision in base drop; do
    package=rtl/common/ssa_pkg.sv
    if [ $revision = drop ]; then
      package=$out/drop/ssa_pkg.sv
    fi
    export TRIAL_TOP=ssa_pe
    export TRIAL_SOURCES="$package rtl/tile/ssa_pe.sv"
    export TRIAL_BOX_LIBS=
    export TRIAL_CLOCKS="clk shadow_clk active_clk"
    export TRIAL_OUT_DIR=$out/pe_${revision}_$vt
    mkdir -p $TRIAL_OUT_DIR
    yosys -q -l $TRIAL_OUT_DIR/synth.log -c flow/trials/trial_synth.tcl
    sta -no_init -exit flow/trials/trial_timing.tcl > $TRIAL_OUT_DIR/sta.log
  done

  # the drop's row inputs are not in the rtl yet, so only the base tile is run
  export TRIAL_TOP=ssa_tile
  export TRIAL_SOURCES="rtl/common/ssa_pkg.sv rtl/common/ssa_clock_gate.sv rtl/common/ssa_sram_256x32.sv rtl/common/ssa_sram_64x28.sv rtl/tile/*.sv"
  export TRIAL_BOX_LIBS="$nldm/fakeram7_256x32.lib $nldm/fakeram7_64x28.lib"
  if [ $vt != RVT ]; then
    # the clock gate wrapper names the RVT cell in every flavour
    TRIAL_BOX_LIBS="$TRIAL_BOX_LIBS $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
  fi
  export TRIAL_CLOCKS=core_clk
  export TRIAL_OUT_DIR=$out/tile_base_$vt
  mkdir -p $TRIAL_OUT_DIR
  yosys -q -l $TRIAL_OUT_DIR/synth.log -c flow/trials/trial_synth.tcl
  sta -no_init -exit flow/trials/trial_timing.tcl > $TRIAL_OUT_DIR/sta.log
done

grep . $out/*/slack.txt
grep -H 'cells$' $out/*/stat.txt
