name,figure,value
sxu_slice,bench_block_interval_cycles,32
sxu_slice,bench_fragmented_block_cycles,256
sxu_slice,bench_mesh_occupancy_pct,99.9
sxu_slice,bench_mesh_records_per_beat,6.29
sxu_slice,bench_plane_duplicates,0
sxu_slice,bench_slice_block_cycles,256
sxu_slice,cell_area_um2,7289.4
sxu_slice,core_area_um2,18278
sxu_slice,die_area_um2,18867.7
sxu_slice,excepted_endpoints,977
sxu_slice,exceptions,11
sxu_slice,hold_slack_ns,0.005828
sxu_slice,max_delays_ns,10.938
sxu_slice,period_ns,0.938
sxu_slice,power_mw,96.9841
sxu_slice,setup_slack_ns,0.030875
sxu_slice,synth_cells,35318
sxu_slice,timed_endpoints,44036
sxu_slice,wire_length_um,291926
sxu_slice_eco,bench_block_interval_cycles,32
sxu_slice_eco,bench_mesh_occupancy_pct,100
sxu_slice_eco,bench_mesh_records_per_beat,6.29
sxu_slice_eco,bench_plane_duplicates,0
sxu_slice_eco,bench_slice_block_cycles,256
sxu_slice_eco,cell_area_um2,6750.89
sxu_slice_eco,core_area_um2,18145.7
sxu_slice_eco,die_area_um2,18733.3
sxu_slice_eco,excepted_endpoints,973
sxu_slice_eco,exceptions,11
sxu_slice_eco,hold_slack_ns,0.011132
sxu_slice_eco,max_delays_ns,10.938
sxu_slice_eco,period_ns,0.938
sxu_slice_eco,power_mw,96.6716
sxu_slice_eco,setup_slack_ns,0.032482
sxu_slice_eco,synth_cells,33903
sxu_slice_eco,timed_endpoints,40048
sxu_slice_eco,wire_length_um,276655
sxu_top,bench_block_interval_cycles,32
sxu_top,bench_fragmented_block_cycles,256
sxu_top,bench_mesh_occupancy_pct,99.9
sxu_top,bench_mesh_records_per_beat,6.29
sxu_top,bench_mesh_slow_records_per_beat,7.91
sxu_top,bench_plane_duplicates,0
sxu_top,bench_slice_block_cycles,256
sxu_top,cell_area_um2,9394.99
sxu_top,core_area_um2,38073
sxu_top,die_area_um2,193930
sxu_top,excepted_endpoints,746
sxu_top,exceptions,15
sxu_top,hold_slack_ns,0.011181
sxu_top,max_delays_ns,0.938
sxu_top,period_ns,0.938
sxu_top,power_mw,801.565
sxu_top,setup_slack_ns,0.038634
sxu_top,synth_cells,44326
sxu_top,timed_endpoints,54796
sxu_top,wire_length_um,1.03407e+06
sxu_top_eco,bench_block_interval_cycles,32
sxu_top_eco,bench_mesh_occupancy_pct,100
sxu_top_eco,bench_mesh_records_per_beat,6.29
sxu_top_eco,bench_mesh_slow_records_per_beat,7.89
sxu_top_eco,bench_plane_duplicates,0
sxu_top_eco,bench_slice_block_cycles,256
sxu_top_eco,cell_area_um2,9225.64
sxu_top_eco,core_area_um2,35676
sxu_top_eco,die_area_um2,190326
sxu_top_eco,excepted_endpoints,746
sxu_top_eco,exceptions,15
sxu_top_eco,hold_slack_ns,0.016578
sxu_top_eco,max_delays_ns,0.938
sxu_top_eco,period_ns,0.938
sxu_top_eco,power_mw,798.584
sxu_top_eco,setup_slack_ns,0.05493
sxu_top_eco,synth_cells,43414
sxu_top_eco,timed_endpoints,53908
sxu_top_eco,wire_length_um,1.02809e+06
