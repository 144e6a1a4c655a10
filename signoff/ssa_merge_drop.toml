include = "signoff/ssa_merge.common.toml"
design = "designs/ssa_merge_drop.json"

# the drop leaves the merge's RTL untouched, so the base's build serves revision 2, tested where it
# stands in the drop's top by the drop's bench. It is the base's layout itself, so it has no
# [frozen] start of its own, and its views are the base's committed ones
[files]
synth = "build/ssa_merge/results/asap7/ssa_merge/base/1_2_yosys.v"
odb = "build/ssa_merge/results/asap7/ssa_merge/base/6_final.odb"
gds = "build/ssa_merge/results/asap7/ssa_merge/base/6_final.gds"

[[rebuilt]]
committed = "views/ssa_merge/*.lef"
built = "build/views/ssa_merge/*.lef"

[[rebuilt]]
committed = "views/ssa_merge/*.lib"
built = "build/views/ssa_merge/*.lib"

[[rebuilt]]
committed = "views/ssa_merge/*.scan"
built = "build/views/ssa_merge/*.scan"
