include = "signoff/ssa_top.limits.toml"
design = "design.json"

[files]
synth = "build/ssa_top/results/asap7/ssa_top/base/1_2_yosys.v"
odb = "build/ssa_top/results/asap7/ssa_top/eco/6_final.odb"
gds = "build/ssa_top/results/asap7/ssa_top/eco/6_final.gds"

# hardened partitions, by the views and GDS of their routed databases
[[macro]]
name = "ssa_tile"
lef = "build/abstracts/ssa_tile/ssa_tile.lef"
gds = "build/ssa_tile/results/asap7/ssa_tile/base/6_final.gds"
lib = { slow = "build/abstracts/ssa_tile/ssa_tile_slow.lib", typical = "build/abstracts/ssa_tile/ssa_tile_typical.lib", fast = "build/abstracts/ssa_tile/ssa_tile_fast.lib" }

[[macro]]
name = "ssa_merge"
lef = "build/abstracts/ssa_merge/ssa_merge.lef"
gds = "build/ssa_merge/results/asap7/ssa_merge/base/6_final.gds"
lib = { slow = "build/abstracts/ssa_merge/ssa_merge_slow.lib", typical = "build/abstracts/ssa_merge/ssa_merge_typical.lib", fast = "build/abstracts/ssa_merge/ssa_merge_fast.lib" }


# the top is fed at bump sites 50 um apart on each rail, VSS half a pitch from VDD, each a 16 um
# pad joined to the M9 straps of its rail beneath it, as the specification assumes; the lists are
# printed by flow/scripts/bump_points.tcl on the top's floorplan
[power]
sources.VDD = [
  ["M9", 7.052, 4.500],
  ["M9", 7.052, 12.500],
  ["M9", 7.052, 20.500],
  ["M9", 7.052, 54.500],
  ["M9", 7.052, 62.500],
  ["M9", 7.052, 70.500],
  ["M9", 7.052, 104.500],
  ["M9", 7.052, 112.500],
  ["M9", 7.052, 120.500],
  ["M9", 7.052, 154.500],
  ["M9", 7.052, 162.500],
  ["M9", 7.052, 170.500],
  ["M9", 13.052, 4.500],
  ["M9", 13.052, 12.500],
  ["M9", 13.052, 20.500],
  ["M9", 13.052, 54.500],
  ["M9", 13.052, 62.500],
  ["M9", 13.052, 70.500],
  ["M9", 13.052, 104.500],
  ["M9", 13.052, 112.500],
  ["M9", 13.052, 120.500],
  ["M9", 13.052, 154.500],
  ["M9", 13.052, 162.500],
  ["M9", 13.052, 170.500],
  ["M9", 19.052, 4.500],
  ["M9", 19.052, 12.500],
  ["M9", 19.052, 20.500],
  ["M9", 19.052, 54.500],
  ["M9", 19.052, 62.500],
  ["M9", 19.052, 70.500],
  ["M9", 19.052, 104.500],
  ["M9", 19.052, 112.500],
  ["M9", 19.052, 120.500],
  ["M9", 19.052, 154.500],
  ["M9", 19.052, 162.500],
  ["M9", 19.052, 170.500],
  ["M9", 55.052, 4.500],
  ["M9", 55.052, 12.500],
  ["M9", 55.052, 20.500],
  ["M9", 55.052, 54.500],
  ["M9", 55.052, 62.500],
  ["M9", 55.052, 70.500],
  ["M9", 55.052, 104.500],
  ["M9", 55.052, 112.500],
  ["M9", 55.052, 120.500],
  ["M9", 55.052, 154.500],
  ["M9", 55.052, 162.500],
  ["M9", 55.052, 170.500],
  ["M9", 61.052, 4.500],
  ["M9", 61.052, 12.500],
  ["M9", 61.052, 20.500],
  ["M9", 61.052, 54.500],
  ["M9", 61.052, 62.500],
  ["M9", 61.052, 70.500],
  ["M9", 61.052, 104.500],
  ["M9", 61.052, 112.500],
  ["M9", 61.052, 120.500],
  ["M9", 61.052, 154.500],
  ["M9", 61.052, 162.500],
  ["M9", 61.052, 170.500],
  ["M9", 67.052, 4.500],
  ["M9", 67.052, 12.500],
  ["M9", 67.052, 20.500],
  ["M9", 67.052, 54.500],
  ["M9", 67.052, 62.500],
  ["M9", 67.052, 70.500],
  ["M9", 67.052, 104.500],
  ["M9", 67.052, 112.500],
  ["M9", 67.052, 120.500],
  ["M9", 67.052, 154.500],
  ["M9", 67.052, 162.500],
  ["M9", 67.052, 170.500],
  ["M9", 109.052, 4.500],
  ["M9", 109.052, 12.500],
  ["M9", 109.052, 20.500],
  ["M9", 109.052, 54.500],
  ["M9", 109.052, 62.500],
  ["M9", 109.052, 70.500],
  ["M9", 109.052, 104.500],
  ["M9", 109.052, 112.500],
  ["M9", 109.052, 120.500],
  ["M9", 109.052, 154.500],
  ["M9", 109.052, 162.500],
  ["M9", 109.052, 170.500],
  ["M9", 115.052, 4.500],
  ["M9", 115.052, 12.500],
  ["M9", 115.052, 20.500],
  ["M9", 115.052, 54.500],
  ["M9", 115.052, 62.500],
  ["M9", 115.052, 70.500],
  ["M9", 115.052, 104.500],
  ["M9", 115.052, 112.500],
  ["M9", 115.052, 120.500],
  ["M9", 115.052, 154.500],
  ["M9", 115.052, 162.500],
  ["M9", 115.052, 170.500],
  ["M9", 121.052, 4.500],
  ["M9", 121.052, 12.500],
  ["M9", 121.052, 20.500],
  ["M9", 121.052, 54.500],
  ["M9", 121.052, 62.500],
  ["M9", 121.052, 70.500],
  ["M9", 121.052, 104.500],
  ["M9", 121.052, 112.500],
  ["M9", 121.052, 120.500],
  ["M9", 121.052, 154.500],
  ["M9", 121.052, 162.500],
  ["M9", 121.052, 170.500],
  ["M9", 157.052, 4.500],
  ["M9", 157.052, 12.500],
  ["M9", 157.052, 20.500],
  ["M9", 157.052, 54.500],
  ["M9", 157.052, 62.500],
  ["M9", 157.052, 70.500],
  ["M9", 157.052, 104.500],
  ["M9", 157.052, 112.500],
  ["M9", 157.052, 120.500],
  ["M9", 157.052, 154.500],
  ["M9", 157.052, 162.500],
  ["M9", 157.052, 170.500],
  ["M9", 163.052, 4.500],
  ["M9", 163.052, 12.500],
  ["M9", 163.052, 20.500],
  ["M9", 163.052, 54.500],
  ["M9", 163.052, 62.500],
  ["M9", 163.052, 70.500],
  ["M9", 163.052, 104.500],
  ["M9", 163.052, 112.500],
  ["M9", 163.052, 120.500],
  ["M9", 163.052, 154.500],
  ["M9", 163.052, 162.500],
  ["M9", 163.052, 170.500],
  ["M9", 169.052, 4.500],
  ["M9", 169.052, 12.500],
  ["M9", 169.052, 20.500],
  ["M9", 169.052, 54.500],
  ["M9", 169.052, 62.500],
  ["M9", 169.052, 70.500],
  ["M9", 169.052, 104.500],
  ["M9", 169.052, 112.500],
  ["M9", 169.052, 120.500],
  ["M9", 169.052, 154.500],
  ["M9", 169.052, 162.500],
  ["M9", 169.052, 170.500],
  ["M9", 205.052, 4.500],
  ["M9", 205.052, 12.500],
  ["M9", 205.052, 20.500],
  ["M9", 205.052, 54.500],
  ["M9", 205.052, 62.500],
  ["M9", 205.052, 70.500],
  ["M9", 205.052, 104.500],
  ["M9", 205.052, 112.500],
  ["M9", 205.052, 120.500],
  ["M9", 205.052, 154.500],
  ["M9", 205.052, 162.500],
  ["M9", 205.052, 170.500],
  ["M9", 211.052, 4.500],
  ["M9", 211.052, 12.500],
  ["M9", 211.052, 20.500],
  ["M9", 211.052, 54.500],
  ["M9", 211.052, 62.500],
  ["M9", 211.052, 70.500],
  ["M9", 211.052, 104.500],
  ["M9", 211.052, 112.500],
  ["M9", 211.052, 120.500],
  ["M9", 211.052, 154.500],
  ["M9", 211.052, 162.500],
  ["M9", 211.052, 170.500],
  ["M9", 217.052, 4.500],
  ["M9", 217.052, 12.500],
  ["M9", 217.052, 20.500],
  ["M9", 217.052, 54.500],
  ["M9", 217.052, 62.500],
  ["M9", 217.052, 70.500],
  ["M9", 217.052, 104.500],
  ["M9", 217.052, 112.500],
  ["M9", 217.052, 120.500],
  ["M9", 217.052, 154.500],
  ["M9", 217.052, 162.500],
  ["M9", 217.052, 170.500],
  ["M9", 259.052, 4.500],
  ["M9", 259.052, 12.500],
  ["M9", 259.052, 20.500],
  ["M9", 259.052, 54.500],
  ["M9", 259.052, 62.500],
  ["M9", 259.052, 70.500],
  ["M9", 259.052, 104.500],
  ["M9", 259.052, 112.500],
  ["M9", 259.052, 120.500],
  ["M9", 259.052, 154.500],
  ["M9", 259.052, 162.500],
  ["M9", 259.052, 170.500],
  ["M9", 265.052, 4.500],
  ["M9", 265.052, 12.500],
  ["M9", 265.052, 20.500],
  ["M9", 265.052, 54.500],
  ["M9", 265.052, 62.500],
  ["M9", 265.052, 70.500],
  ["M9", 265.052, 104.500],
  ["M9", 265.052, 112.500],
  ["M9", 265.052, 120.500],
  ["M9", 265.052, 154.500],
  ["M9", 265.052, 162.500],
  ["M9", 265.052, 170.500],
  ["M9", 271.052, 4.500],
  ["M9", 271.052, 12.500],
  ["M9", 271.052, 20.500],
  ["M9", 271.052, 54.500],
  ["M9", 271.052, 62.500],
  ["M9", 271.052, 70.500],
  ["M9", 271.052, 104.500],
  ["M9", 271.052, 112.500],
  ["M9", 271.052, 120.500],
  ["M9", 271.052, 154.500],
  ["M9", 271.052, 162.500],
  ["M9", 271.052, 170.500],
  ["M9", 307.052, 4.500],
  ["M9", 307.052, 12.500],
  ["M9", 307.052, 20.500],
  ["M9", 307.052, 54.500],
  ["M9", 307.052, 62.500],
  ["M9", 307.052, 70.500],
  ["M9", 307.052, 104.500],
  ["M9", 307.052, 112.500],
  ["M9", 307.052, 120.500],
  ["M9", 307.052, 154.500],
  ["M9", 307.052, 162.500],
  ["M9", 307.052, 170.500],
  ["M9", 313.052, 4.500],
  ["M9", 313.052, 12.500],
  ["M9", 313.052, 20.500],
  ["M9", 313.052, 54.500],
  ["M9", 313.052, 62.500],
  ["M9", 313.052, 70.500],
  ["M9", 313.052, 104.500],
  ["M9", 313.052, 112.500],
  ["M9", 313.052, 120.500],
  ["M9", 313.052, 154.500],
  ["M9", 313.052, 162.500],
  ["M9", 313.052, 170.500],
  ["M9", 319.052, 4.500],
  ["M9", 319.052, 12.500],
  ["M9", 319.052, 20.500],
  ["M9", 319.052, 54.500],
  ["M9", 319.052, 62.500],
  ["M9", 319.052, 70.500],
  ["M9", 319.052, 104.500],
  ["M9", 319.052, 112.500],
  ["M9", 319.052, 120.500],
  ["M9", 319.052, 154.500],
  ["M9", 319.052, 162.500],
  ["M9", 319.052, 170.500],
  ["M9", 355.052, 4.500],
  ["M9", 355.052, 12.500],
  ["M9", 355.052, 20.500],
  ["M9", 355.052, 54.500],
  ["M9", 355.052, 62.500],
  ["M9", 355.052, 70.500],
  ["M9", 355.052, 104.500],
  ["M9", 355.052, 112.500],
  ["M9", 355.052, 120.500],
  ["M9", 355.052, 154.500],
  ["M9", 355.052, 162.500],
  ["M9", 355.052, 170.500],
  ["M9", 361.052, 4.500],
  ["M9", 361.052, 12.500],
  ["M9", 361.052, 20.500],
  ["M9", 361.052, 54.500],
  ["M9", 361.052, 62.500],
  ["M9", 361.052, 70.500],
  ["M9", 361.052, 104.500],
  ["M9", 361.052, 112.500],
  ["M9", 361.052, 120.500],
  ["M9", 361.052, 154.500],
  ["M9", 361.052, 162.500],
  ["M9", 361.052, 170.500],
]
sources.VSS = [
  ["M9", 34.052, 29.500],
  ["M9", 34.052, 37.500],
  ["M9", 34.052, 45.500],
  ["M9", 34.052, 79.500],
  ["M9", 34.052, 87.500],
  ["M9", 34.052, 95.500],
  ["M9", 34.052, 129.500],
  ["M9", 34.052, 137.500],
  ["M9", 34.052, 145.500],
  ["M9", 34.052, 179.500],
  ["M9", 34.052, 186.849],
  ["M9", 40.052, 29.500],
  ["M9", 40.052, 37.500],
  ["M9", 40.052, 45.500],
  ["M9", 40.052, 79.500],
  ["M9", 40.052, 87.500],
  ["M9", 40.052, 95.500],
  ["M9", 40.052, 129.500],
  ["M9", 40.052, 137.500],
  ["M9", 40.052, 145.500],
  ["M9", 40.052, 179.500],
  ["M9", 40.052, 186.849],
  ["M9", 46.052, 29.500],
  ["M9", 46.052, 37.500],
  ["M9", 46.052, 45.500],
  ["M9", 46.052, 79.500],
  ["M9", 46.052, 87.500],
  ["M9", 46.052, 95.500],
  ["M9", 46.052, 129.500],
  ["M9", 46.052, 137.500],
  ["M9", 46.052, 145.500],
  ["M9", 46.052, 179.500],
  ["M9", 46.052, 186.849],
  ["M9", 82.052, 29.500],
  ["M9", 82.052, 37.500],
  ["M9", 82.052, 45.500],
  ["M9", 82.052, 79.500],
  ["M9", 82.052, 87.500],
  ["M9", 82.052, 95.500],
  ["M9", 82.052, 129.500],
  ["M9", 82.052, 137.500],
  ["M9", 82.052, 145.500],
  ["M9", 82.052, 179.500],
  ["M9", 82.052, 186.849],
  ["M9", 88.052, 29.500],
  ["M9", 88.052, 37.500],
  ["M9", 88.052, 45.500],
  ["M9", 88.052, 79.500],
  ["M9", 88.052, 87.500],
  ["M9", 88.052, 95.500],
  ["M9", 88.052, 129.500],
  ["M9", 88.052, 137.500],
  ["M9", 88.052, 145.500],
  ["M9", 88.052, 179.500],
  ["M9", 88.052, 186.849],
  ["M9", 94.052, 29.500],
  ["M9", 94.052, 37.500],
  ["M9", 94.052, 45.500],
  ["M9", 94.052, 79.500],
  ["M9", 94.052, 87.500],
  ["M9", 94.052, 95.500],
  ["M9", 94.052, 129.500],
  ["M9", 94.052, 137.500],
  ["M9", 94.052, 145.500],
  ["M9", 94.052, 179.500],
  ["M9", 94.052, 186.849],
  ["M9", 130.052, 29.500],
  ["M9", 130.052, 37.500],
  ["M9", 130.052, 45.500],
  ["M9", 130.052, 79.500],
  ["M9", 130.052, 87.500],
  ["M9", 130.052, 95.500],
  ["M9", 130.052, 129.500],
  ["M9", 130.052, 137.500],
  ["M9", 130.052, 145.500],
  ["M9", 130.052, 179.500],
  ["M9", 130.052, 186.849],
  ["M9", 136.052, 29.500],
  ["M9", 136.052, 37.500],
  ["M9", 136.052, 45.500],
  ["M9", 136.052, 79.500],
  ["M9", 136.052, 87.500],
  ["M9", 136.052, 95.500],
  ["M9", 136.052, 129.500],
  ["M9", 136.052, 137.500],
  ["M9", 136.052, 145.500],
  ["M9", 136.052, 179.500],
  ["M9", 136.052, 186.849],
  ["M9", 142.052, 29.500],
  ["M9", 142.052, 37.500],
  ["M9", 142.052, 45.500],
  ["M9", 142.052, 79.500],
  ["M9", 142.052, 87.500],
  ["M9", 142.052, 95.500],
  ["M9", 142.052, 129.500],
  ["M9", 142.052, 137.500],
  ["M9", 142.052, 145.500],
  ["M9", 142.052, 179.500],
  ["M9", 142.052, 186.849],
  ["M9", 184.052, 29.500],
  ["M9", 184.052, 37.500],
  ["M9", 184.052, 45.500],
  ["M9", 184.052, 79.500],
  ["M9", 184.052, 87.500],
  ["M9", 184.052, 95.500],
  ["M9", 184.052, 129.500],
  ["M9", 184.052, 137.500],
  ["M9", 184.052, 145.500],
  ["M9", 184.052, 179.500],
  ["M9", 184.052, 186.849],
  ["M9", 190.052, 29.500],
  ["M9", 190.052, 37.500],
  ["M9", 190.052, 45.500],
  ["M9", 190.052, 79.500],
  ["M9", 190.052, 87.500],
  ["M9", 190.052, 95.500],
  ["M9", 190.052, 129.500],
  ["M9", 190.052, 137.500],
  ["M9", 190.052, 145.500],
  ["M9", 190.052, 179.500],
  ["M9", 190.052, 186.849],
  ["M9", 196.052, 29.500],
  ["M9", 196.052, 37.500],
  ["M9", 196.052, 45.500],
  ["M9", 196.052, 79.500],
  ["M9", 196.052, 87.500],
  ["M9", 196.052, 95.500],
  ["M9", 196.052, 129.500],
  ["M9", 196.052, 137.500],
  ["M9", 196.052, 145.500],
  ["M9", 196.052, 179.500],
  ["M9", 196.052, 186.849],
  ["M9", 232.052, 29.500],
  ["M9", 232.052, 37.500],
  ["M9", 232.052, 45.500],
  ["M9", 232.052, 79.500],
  ["M9", 232.052, 87.500],
  ["M9", 232.052, 95.500],
  ["M9", 232.052, 129.500],
  ["M9", 232.052, 137.500],
  ["M9", 232.052, 145.500],
  ["M9", 232.052, 179.500],
  ["M9", 232.052, 186.849],
  ["M9", 238.052, 29.500],
  ["M9", 238.052, 37.500],
  ["M9", 238.052, 45.500],
  ["M9", 238.052, 79.500],
  ["M9", 238.052, 87.500],
  ["M9", 238.052, 95.500],
  ["M9", 238.052, 129.500],
  ["M9", 238.052, 137.500],
  ["M9", 238.052, 145.500],
  ["M9", 238.052, 179.500],
  ["M9", 238.052, 186.849],
  ["M9", 244.052, 29.500],
  ["M9", 244.052, 37.500],
  ["M9", 244.052, 45.500],
  ["M9", 244.052, 79.500],
  ["M9", 244.052, 87.500],
  ["M9", 244.052, 95.500],
  ["M9", 244.052, 129.500],
  ["M9", 244.052, 137.500],
  ["M9", 244.052, 145.500],
  ["M9", 244.052, 179.500],
  ["M9", 244.052, 186.849],
  ["M9", 280.052, 29.500],
  ["M9", 280.052, 37.500],
  ["M9", 280.052, 45.500],
  ["M9", 280.052, 79.500],
  ["M9", 280.052, 87.500],
  ["M9", 280.052, 95.500],
  ["M9", 280.052, 129.500],
  ["M9", 280.052, 137.500],
  ["M9", 280.052, 145.500],
  ["M9", 280.052, 179.500],
  ["M9", 280.052, 186.849],
  ["M9", 286.052, 29.500],
  ["M9", 286.052, 37.500],
  ["M9", 286.052, 45.500],
  ["M9", 286.052, 79.500],
  ["M9", 286.052, 87.500],
  ["M9", 286.052, 95.500],
  ["M9", 286.052, 129.500],
  ["M9", 286.052, 137.500],
  ["M9", 286.052, 145.500],
  ["M9", 286.052, 179.500],
  ["M9", 286.052, 186.849],
  ["M9", 292.052, 29.500],
  ["M9", 292.052, 37.500],
  ["M9", 292.052, 45.500],
  ["M9", 292.052, 79.500],
  ["M9", 292.052, 87.500],
  ["M9", 292.052, 95.500],
  ["M9", 292.052, 129.500],
  ["M9", 292.052, 137.500],
  ["M9", 292.052, 145.500],
  ["M9", 292.052, 179.500],
  ["M9", 292.052, 186.849],
  ["M9", 334.052, 29.500],
  ["M9", 334.052, 37.500],
  ["M9", 334.052, 45.500],
  ["M9", 334.052, 79.500],
  ["M9", 334.052, 87.500],
  ["M9", 334.052, 95.500],
  ["M9", 334.052, 129.500],
  ["M9", 334.052, 137.500],
  ["M9", 334.052, 145.500],
  ["M9", 334.052, 179.500],
  ["M9", 334.052, 186.849],
  ["M9", 340.052, 29.500],
  ["M9", 340.052, 37.500],
  ["M9", 340.052, 45.500],
  ["M9", 340.052, 79.500],
  ["M9", 340.052, 87.500],
  ["M9", 340.052, 95.500],
  ["M9", 340.052, 129.500],
  ["M9", 340.052, 137.500],
  ["M9", 340.052, 145.500],
  ["M9", 340.052, 179.500],
  ["M9", 340.052, 186.849],
  ["M9", 346.052, 29.500],
  ["M9", 346.052, 37.500],
  ["M9", 346.052, 45.500],
  ["M9", 346.052, 79.500],
  ["M9", 346.052, 87.500],
  ["M9", 346.052, 95.500],
  ["M9", 346.052, 129.500],
  ["M9", 346.052, 137.500],
  ["M9", 346.052, 145.500],
  ["M9", 346.052, 179.500],
  ["M9", 346.052, 186.849],
]

# shift mode: every port gets half of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/ssa_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssa_top/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan; the RTL declares the ports and ties scan_out low"

# a control register that loses its reset leaves dr_last unknown in the four-state run
[[fault]]
name = "dr_last_reset_lost"
build = "sed -i '/dr_last <= 1.b0;/d' rtl/top/ssa_drain_port.sv"
command = "scripts/four_state.sh"
says = "dr_last x at core edge 1 after the release"

# the floorplan check fails on a channel of about 20 um between the quad and the merge
[[fault]]
name = "wide_merge_channel"
build = "openroad -exit -no_init tests/faults/widen_merge_channel.tcl"
command = "env LEVEL=ssa_top ODB=build/ssa_top/results/asap7/ssa_top/base/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "FAIL  channel east of u_tile1 to u_merge"
needs = ["build/ssa_top/results/asap7/ssa_top/base/3_place.odb"]

# flat timing across the hierarchy stops when a partition's parasitics are left out: the merge's keep one net
[[fault]]
name = "merge_parasitics_lost"
build = "tclsh tests/faults/drop_merge_parasitics.tcl"
command = "env MODE=func CORNER=slow VIEWS=build/hier_checks/6_final/views OUT=build/hier_fault sta -no_init -exit scripts/flat_timing.tcl"
says = "loaded drivers not annotated as read"
needs = ["build/hier_checks/6_final/views/ssa_top.v", "build/hier_checks/6_final/views/ssa_top.spef", "build/hier_checks/6_final/views/ssa_tile.v", "build/hier_checks/6_final/views/ssa_tile.spef", "build/hier_checks/6_final/views/ssa_merge.v", "build/hier_checks/6_final/views/ssa_merge.spef"]

# the insertion and skew check fails on a tile clocked late: the top's clock wire into u_tile3 given 25 kohm
[[fault]]
name = "tile3_clock_late"
build = "tclsh tests/faults/resistive_tile3_clock.tcl"
command = "scripts/flat_clock.sh build/hier_checks/6_final/views build/hier_fault"
says = "over the limit of 100.0"
needs = ["build/hier_checks/6_final/views/ssa_top.v", "build/hier_checks/6_final/views/ssa_top.spef", "build/hier_checks/6_final/views/ssa_tile.v", "build/hier_checks/6_final/views/ssa_tile.spef", "build/hier_checks/6_final/views/ssa_merge.v", "build/hier_checks/6_final/views/ssa_merge.spef"]

# registers are 32-bit words, and the interface ignores bits 1 and 0 of cfg_addr
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "cfg_addr is a byte address of 32-bit registers, whose bits 1 and 0 the interface ignores"

# register port handshake and its held fields
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request_cfg", "u_cfg_bridge.acknowledge_core"]
reason = "the four-phase request and acknowledge each cross through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["cfg_addr", "cfg_we", "cfg_wdata"]
to = ["u_cfg_bridge.access_address", "u_cfg_bridge.access_write", "u_cfg_bridge.access_wdata"]
reason = "the master holds address, direction and write data from the raise of cfg_req until it sees cfg_ack, and the core takes them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.read_data_core"]
to = ["u_cfg_bridge.cfg_rdata"]
reason = "the core holds the read data from before it raises the acknowledge, and the cfg_clk side takes it when the synchronized acknowledge rises"

# resets, each caught by two asynchronously cleared flops of its synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_control.u_core_sync.catch1_n", "u_reset_control.u_core_sync.catch2_n", "u_reset_control.u_drain_sync.catch1_n", "u_reset_control.u_drain_sync.catch2_n"]
reason = "core_rst_n is asynchronous and reaches only the catch flops of the core and drain synchronizers"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reset_control.u_bridge_sync.catch1_n", "u_reset_control.u_bridge_sync.catch2_n"]
reason = "the core side of the register port follows cfg_rst_n through the catch flops of its own synchronizer"

# scan inputs
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_merge.scan_in", "u_tile*.scan_in"]
reason = "the partitions' scan inputs are read only with scan_en high, which is held low in functional mode"

# the hand-over views committed under views/ (make views, views/README.md) must be those of this
# build: the same LEF and scan definition, and Liberty figures within 1% or 0.5 ps. The Liberty
# views are written with each pin's timing groups in one fixed order (scripts/liberty_order.py),
# since the model writer gave the groups of cfg_rst_n, timed against both clocks, in another order
# in two runs on identical databases, and this check compares the groups in their order
[[rebuilt]]
committed = "views/ssa_top/*.lef"
built = "build/views/ssa_top/*.lef"

[[rebuilt]]
committed = "views/ssa_top/*.lib"
built = "build/views/ssa_top/*.lib"

[[rebuilt]]
committed = "views/ssa_top/*.scan"
built = "build/views/ssa_top/*.scan"
