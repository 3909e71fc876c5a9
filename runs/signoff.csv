name,figure,value
sxu_slice,bench_block_interval_cycles,32.13
sxu_slice,bench_mesh_occupancy_pct,100
sxu_slice,bench_slice_block_cycles,257.07
sxu_slice,cell_area_um2,6408.62
sxu_slice,core_area_um2,17925.2
sxu_slice,die_area_um2,18509.2
sxu_slice,excepted_endpoints,973
sxu_slice,exceptions,11
sxu_slice,hold_slack_ns,0.004132
sxu_slice,max_delays_ns,10.938
sxu_slice,period_ns,0.938
sxu_slice,power_mw,96.5924
sxu_slice,setup_slack_ns,0.030262
sxu_slice,synth_cells,33160
sxu_slice,timed_endpoints,38860
sxu_slice,wire_length_um,270215
sxu_top,bench_block_interval_cycles,32.13
sxu_top,bench_mesh_occupancy_pct,100
sxu_top,bench_slice_block_cycles,257.07
sxu_top,cell_area_um2,8362.27
sxu_top,core_area_um2,35608.3
sxu_top,die_area_um2,189320
sxu_top,excepted_endpoints,746
sxu_top,exceptions,15
sxu_top,hold_slack_ns,0.011037
sxu_top,max_delays_ns,0.938
sxu_top,period_ns,0.938
sxu_top,power_mw,797.444
sxu_top,setup_slack_ns,0.064053
sxu_top,synth_cells,36614
sxu_top,timed_endpoints,53908
sxu_top,wire_length_um,946823
