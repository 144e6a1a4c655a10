include = "signoff/ssa_tile.common.toml"
design = "designs/ssa_tile_drop.json"

# the final RTL drop, built by make drop-tree and the base's scripts in build/drop (flow/drop.mk)
[files]
synth = "build/drop/ssa_tile/results/asap7/ssa_tile/base/1_2_yosys.v"
odb = "build/drop/ssa_tile/results/asap7/ssa_tile/base/6_final.odb"
gds = "build/drop/ssa_tile/results/asap7/ssa_tile/base/6_final.gds"

[frozen]
start = "build/ssa_tile/results/asap7/ssa_tile/base/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the drop is built into the base's die, core and pin placement, which chip integration has"

# the base's faults, planted in the drop's copy of the tree and its build
[[fault]]
name = "buffer_pins_to_edge"
build = "env -C build/drop/tree openroad -exit -no_init tests/faults/turn_buffer_to_edge.tcl"
command = "env -C build/drop/tree LEVEL=ssa_tile ODB=build/ssa_tile/results/asap7/ssa_tile/base/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "pins face west with 0.0 um of logic room"
needs = ["build/drop/ssa_tile/results/asap7/ssa_tile/base/3_place.odb"]

[[fault]]
name = "scan_chain_cut"
build = "env -C build/drop/tree BREAK_CHAIN=1 WRITE_ODB=build/ssa_tile/results/asap7/ssa_tile/base/6_final.odb openroad -exit -no_init -db build/ssa_tile/results/asap7/ssa_tile/base/6_final.odb tb/scan/break_chain.tcl"
command = "env -C build/drop/tree scripts/scan_shift.sh ssa_tile"
says = "SCAN SHIFT FAIL: ssa_tile, chains 1"
needs = ["build/drop/ssa_tile/results/asap7/ssa_tile/base/6_final.odb"]

[[fault]]
name = "all_slvt"
build = "sed -i -E 's/_ASAP7_75t_[LR]\\b/_ASAP7_75t_SL/g' build/drop/ssa_tile/results/asap7/ssa_tile/base/1_2_yosys.v"
command = "tclsh flow/scripts/slvt_share.tcl build/drop/ssa_tile/results/asap7/ssa_tile/base/1_2_yosys.v"
says = "slvt_share: FAIL, the SLVT share is over the limit"
needs = ["build/drop/ssa_tile/results/asap7/ssa_tile/base/1_2_yosys.v"]

# the drop's abstract is the base's committed LEF, pin for pin; its Liberty views and scan
# definition are its own, committed under views/drop/
[[rebuilt]]
committed = "views/ssa_tile/*.lef"
built = "build/drop/views/ssa_tile/*.lef"

[[rebuilt]]
committed = "views/drop/ssa_tile/*.lib"
built = "build/drop/views/ssa_tile/*.lib"

[[rebuilt]]
committed = "views/drop/ssa_tile/*.scan"
built = "build/drop/views/ssa_tile/*.scan"
