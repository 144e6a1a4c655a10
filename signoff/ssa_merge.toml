include = "signoff/ssa_merge.limits.toml"
design = "designs/ssa_merge.json"

[files]
synth = "build/ssa_merge/results/asap7/ssa_merge/base/1_2_yosys.v"
odb = "build/ssa_merge/results/asap7/ssa_merge/base/6_final.odb"
gds = "build/ssa_merge/results/asap7/ssa_merge/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssa_merge/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssa_merge/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
