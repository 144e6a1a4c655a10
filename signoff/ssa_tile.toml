include = "signoff/ssa_tile.limits.toml"
design = "designs/ssa_tile.json"

[files]
synth = "build/ssa_tile/results/asap7/ssa_tile/base/1_2_yosys.v"
odb = "build/ssa_tile/results/asap7/ssa_tile/base/6_final.odb"
gds = "build/ssa_tile/results/asap7/ssa_tile/base/6_final.gds"

# partition port budgets (constraints/ssa_tile/func.sdc): a quarter of the period after uncertainty
# inside the partition at each end; rst and scan_en fan out unregistered and get half
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.01, 0.456]
output_ns = [-0.01, 0.456]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"

[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.01, 0.684]
output_ns = [-0.01, 0.684]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"
optional = true

[[timing.port]]
name = "pf_*"
modes = ["func"]
input_ns = [0.01, 0.684]
output_ns = [-0.01, 0.684]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"
optional = true

[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.01, 0.684]
output_ns = [-0.01, 0.684]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"
optional = true

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.01, 0.684]
output_ns = [-0.01, 0.684]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"
optional = true

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.01, 0.684]
output_ns = [-0.01, 0.684]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"
optional = true

[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [0.01, 0.684]
output_ns = [-0.01, 0.684]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"
optional = true

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.01, 7.477]
output_ns = [-0.01, 7.477]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"

[[mode]]
name = "func"
sdc = ["constraints/ssa_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssa_tile/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# the activation banks and accumulators, for the top's bench around this level
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan; the RTL declares the ports and ties scan_out low"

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
