include = "signoff/ssa_top.limits.toml"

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
to = ["u_reset_control.u_core_sync.catch1_n", "u_reset_control.u_core_sync.catch2_n"]
reason = "core_rst_n is asynchronous and reaches only the catch flops of the core synchronizer"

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
