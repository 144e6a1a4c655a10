name,figure,value
ssa_merge,bench_activation_reload_cycles,250
ssa_merge,bench_cycles_per_block,32
ssa_merge,bench_drain_cycles,512
ssa_merge,bench_pass_start_cycles,57
ssa_merge,bench_sustained_cycles_per_block,53.56
ssa_merge,cell_area_um2,4187.38
ssa_merge,core_area_um2,13519.5
ssa_merge,die_area_um2,14564.6
ssa_merge,excepted_endpoints,8
ssa_merge,exceptions,4
ssa_merge,hold_slack_ns,0.006335
ssa_merge,period_ns,0.943
ssa_merge,power_mw,93.4829
ssa_merge,setup_slack_ns,0.003821
ssa_merge,synth_cells,27668
ssa_merge,timed_endpoints,16270
ssa_merge,wire_length_um,218219
ssa_merge_drop,bench_activation_reload_cycles,250
ssa_merge_drop,bench_cycles_per_block,32
ssa_merge_drop,bench_drain_cycles,512
ssa_merge_drop,bench_pass_start_cycles,57
ssa_merge_drop,bench_sustained_cycles_per_block,53.56
ssa_merge_drop,cell_area_um2,4187.38
ssa_merge_drop,core_area_um2,13519.5
ssa_merge_drop,die_area_um2,14564.6
ssa_merge_drop,excepted_endpoints,8
ssa_merge_drop,exceptions,4
ssa_merge_drop,hold_slack_ns,0.006335
ssa_merge_drop,period_ns,0.943
ssa_merge_drop,power_mw,93.3099
ssa_merge_drop,setup_slack_ns,0.003821
ssa_merge_drop,synth_cells,27668
ssa_merge_drop,timed_endpoints,16270
ssa_merge_drop,wire_length_um,218219
ssa_tile,bench_activation_reload_cycles,250
ssa_tile,bench_cycles_per_block,32
ssa_tile,bench_drain_cycles,512
ssa_tile,bench_pass_start_cycles,57
ssa_tile,bench_sustained_cycles_per_block,53.56
ssa_tile,cell_area_um2,3066.74
ssa_tile,core_area_um2,7403.64
ssa_tile,die_area_um2,8169.02
ssa_tile,excepted_endpoints,8
ssa_tile,exceptions,4
ssa_tile,hold_slack_ns,0.005333
ssa_tile,period_ns,0.943
ssa_tile,power_mw,28.2393
ssa_tile,setup_slack_ns,0.038052
ssa_tile,synth_cells,19773
ssa_tile,timed_endpoints,10722
ssa_tile,wire_length_um,71019.3
ssa_tile_drop,bench_activation_reload_cycles,250
ssa_tile_drop,bench_cycles_per_block,32
ssa_tile_drop,bench_drain_cycles,512
ssa_tile_drop,bench_pass_start_cycles,57
ssa_tile_drop,bench_sustained_cycles_per_block,53.56
ssa_tile_drop,cell_area_um2,3100.17
ssa_tile_drop,core_area_um2,7403.64
ssa_tile_drop,die_area_um2,8169.02
ssa_tile_drop,excepted_endpoints,8
ssa_tile_drop,exceptions,4
ssa_tile_drop,hold_slack_ns,0.005445
ssa_tile_drop,period_ns,0.943
ssa_tile_drop,power_mw,28.3946
ssa_tile_drop,setup_slack_ns,0.018621
ssa_tile_drop,synth_cells,20026
ssa_tile_drop,timed_endpoints,11058
ssa_tile_drop,wire_length_um,72837.4
ssa_top,bench_activation_reload_cycles,250
ssa_top,bench_cycles_per_block,32
ssa_top,bench_drain_cycles,512
ssa_top,bench_pass_start_cycles,57
ssa_top,bench_sustained_cycles_per_block,53.56
ssa_top,cell_area_um2,2468.32
ssa_top,core_area_um2,66986.8
ssa_top,die_area_um2,69288.5
ssa_top,excepted_endpoints,364
ssa_top,exceptions,15
ssa_top,hold_slack_ns,0.008025
ssa_top,max_delays_ns,18.943
ssa_top,period_ns,0.943
ssa_top,power_mw,254.415
ssa_top,setup_slack_ns,0.008311
ssa_top,synth_cells,10491
ssa_top,timed_endpoints,14756
ssa_top,wire_length_um,229479
ssa_top_drop,bench_activation_reload_cycles,250
ssa_top_drop,bench_cycles_per_block,32
ssa_top_drop,bench_drain_cycles,512
ssa_top_drop,bench_pass_start_cycles,57
ssa_top_drop,bench_sustained_cycles_per_block,53.56
ssa_top_drop,cell_area_um2,2458.01
ssa_top_drop,core_area_um2,66986.8
ssa_top_drop,die_area_um2,69288.5
ssa_top_drop,excepted_endpoints,364
ssa_top_drop,exceptions,15
ssa_top_drop,hold_slack_ns,0.005375
ssa_top_drop,max_delays_ns,18.943
ssa_top_drop,period_ns,0.943
ssa_top_drop,power_mw,254.53
ssa_top_drop,setup_slack_ns,0.020463
ssa_top_drop,synth_cells,10770
ssa_top_drop,timed_endpoints,14868
ssa_top_drop,wire_length_um,231082
