name,figure,value
slice_compositor,bench_band_cycles,8192
slice_compositor,bench_lanes,1
slice_compositor,bench_pose_to_pixel_cycles,21
slice_compositor,cell_area_um2,16576.6
slice_compositor,core_area_um2,58838.4
slice_compositor,die_area_um2,60971.1
slice_compositor,die_aspect,1.6
slice_compositor,excepted_endpoints,1371
slice_compositor,exceptions,8
slice_compositor,hold_slack_ns,0.010459
slice_compositor,lane_cycles_per_pixel,1
slice_compositor,max_delays_ns,1.111
slice_compositor,period_ns,1.111
slice_compositor,power_mw,107.515
slice_compositor,setup_slack_ns,0.00587
slice_compositor,synth_cells,113476
slice_compositor,timed_endpoints,68746
slice_compositor,wire_length_um,730935
