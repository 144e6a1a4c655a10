include = "signoff/ssa_merge.common.toml"
design = "designs/ssa_merge_drop.json"

# the drop leaves the merge's RTL untouched, so the base's build serves revision 2, tested where it
# stands in the drop's top by the drop's bench
[files]
synth = "build/ssa_merge/results/asap7/ssa_merge/base/1_2_yosys.v"
odb = "build/ssa_merge/results/asap7/ssa_merge/base/6_final.odb"
gds = "build/ssa_merge/results/asap7/ssa_merge/base/6_final.gds"

[frozen]
start = "build/ssa_merge/results/asap7/ssa_merge/base/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the drop takes the base's routed merge as it is"

[[rebuilt]]
committed = "views/ssa_merge/*.lef"
built = "build/views/ssa_merge/*.lef"

[[rebuilt]]
committed = "views/ssa_merge/*.lib"
built = "build/views/ssa_merge/*.lib"

[[rebuilt]]
committed = "views/ssa_merge/*.scan"
built = "build/views/ssa_merge/*.scan"
