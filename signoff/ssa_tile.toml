include = "signoff/ssa_tile.limits.toml"
design = "designs/ssa_tile.json"

[files]
synth = "build/ssa_tile/results/asap7/ssa_tile/base/1_2_yosys.v"
odb = "build/ssa_tile/results/asap7/ssa_tile/base/6_final.odb"
gds = "build/ssa_tile/results/asap7/ssa_tile/base/6_final.gds"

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
