include = "signoff/ssa_merge.common.toml"
design = "designs/ssa_merge.json"

[files]
synth = "build/ssa_merge/results/asap7/ssa_merge/base/1_2_yosys.v"
odb = "build/ssa_merge/results/asap7/ssa_merge/base/6_final.odb"
gds = "build/ssa_merge/results/asap7/ssa_merge/base/6_final.gds"

# the hand-over views committed under views/ (make views, views/README.md) must be those of this
# build: the same LEF and scan definition, and Liberty figures within 1% or 0.5 ps
[[rebuilt]]
committed = "views/ssa_merge/*.lef"
built = "build/views/ssa_merge/*.lef"

[[rebuilt]]
committed = "views/ssa_merge/*.lib"
built = "build/views/ssa_merge/*.lib"

[[rebuilt]]
committed = "views/ssa_merge/*.scan"
built = "build/views/ssa_merge/*.scan"
