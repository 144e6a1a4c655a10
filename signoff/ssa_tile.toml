include = "signoff/ssa_tile.common.toml"
design = "designs/ssa_tile.json"

[files]
synth = "build/ssa_tile/results/asap7/ssa_tile/base/1_2_yosys.v"
odb = "build/ssa_tile/results/asap7/ssa_tile/base/6_final.odb"
gds = "build/ssa_tile/results/asap7/ssa_tile/base/6_final.gds"

# the floorplan check fails when a memory's pins face the core edge
[[fault]]
name = "buffer_pins_to_edge"
build = "openroad -exit -no_init tests/faults/turn_buffer_to_edge.tcl"
command = "env LEVEL=ssa_tile ODB=build/ssa_tile/results/asap7/ssa_tile/base/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "pins face west with 0.0 um of logic room"
needs = ["build/ssa_tile/results/asap7/ssa_tile/base/3_place.odb"]

# a chain cut in its middle fails the gate-level shift simulation
[[fault]]
name = "scan_chain_cut"
build = "env BREAK_CHAIN=1 WRITE_ODB=build/ssa_tile/results/asap7/ssa_tile/base/6_final.odb openroad -exit -no_init -db build/ssa_tile/results/asap7/ssa_tile/base/6_final.odb tb/scan/break_chain.tcl"
command = "scripts/scan_shift.sh ssa_tile"
says = "SCAN SHIFT FAIL: ssa_tile, chains 1"
needs = ["build/ssa_tile/results/asap7/ssa_tile/base/6_final.odb"]

# the SLVT share check fails on the tile's netlist mapped wholly to SLVT
[[fault]]
name = "all_slvt"
build = "sed -i -E 's/_ASAP7_75t_[LR]\\b/_ASAP7_75t_SL/g' build/ssa_tile/results/asap7/ssa_tile/base/1_2_yosys.v"
command = "tclsh flow/scripts/slvt_share.tcl build/ssa_tile/results/asap7/ssa_tile/base/1_2_yosys.v"
says = "slvt_share: FAIL, the SLVT share is over the limit"
needs = ["build/ssa_tile/results/asap7/ssa_tile/base/1_2_yosys.v"]

# the hand-over views committed under views/ (make views, views/README.md) must be those of this
# build: the same LEF and scan definition, and Liberty figures within 1% or 0.5 ps
[[rebuilt]]
committed = "views/ssa_tile/*.lef"
built = "build/views/ssa_tile/*.lef"

[[rebuilt]]
committed = "views/ssa_tile/*.lib"
built = "build/views/ssa_tile/*.lib"

[[rebuilt]]
committed = "views/ssa_tile/*.scan"
built = "build/views/ssa_tile/*.scan"
