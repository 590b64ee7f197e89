name,figure,value
mce,bench_activity_from_ns,17
mce,bench_activity_to_ns,779311
mce,bench_frame_overhead_cycles,8746
mce,bench_sweep_lanes,4
mce,cell_area_um2,14008.3
mce,core_area_um2,62743
mce,die_area_um2,62743
mce,excepted_endpoints,4
mce,exceptions,6
mce,frame_overhead,34984
mce,hold_slack_ns,0.007481
mce,logic_power_mw,18.45
mce,max_delays_ns,0.943
mce,period_ns,0.943
mce,power_mw,38.8673
mce,setup_slack_ns,0.034482
mce,synth_cells,71505
mce,timed_endpoints,86160
mce,wire_length_um,736004
mce_sg2,bench_activity_from_ns,16
mce_sg2,bench_activity_to_ns,718221
mce_sg2,bench_frame_overhead_cycles,8746
mce_sg2,bench_sweep_lanes,4
mce_sg2,cell_area_um2,14159
mce_sg2,core_area_um2,62743
mce_sg2,die_area_um2,62743
mce_sg2,excepted_endpoints,4
mce_sg2,exceptions,6
mce_sg2,frame_overhead,34984
mce_sg2,hold_slack_ns,0.00832
mce_sg2,load_4x120fps,0.988894
mce_sg2,logic_power_mw,19.9292
mce_sg2,max_delays_ns,0.87
mce_sg2,period_ns,0.87
mce_sg2,power_mw,40.9526
mce_sg2,setup_slack_ns,0.031331
mce_sg2,synth_cells,73213
mce_sg2,timed_endpoints,86160
mce_sg2,wire_length_um,710016
