name,figure,value
bronzewing,bench_cycles,42173
bronzewing,bench_frames_end_ns,38335
bronzewing,bench_frames_start_ns,2608
bronzewing,bench_lanes,2
bronzewing,bench_line_quads_per_kclk,500
bronzewing,cell_area_um2,11156.7
bronzewing,core_area_um2,64391
bronzewing,die_area_um2,66662.9
bronzewing,excepted_endpoints,3353
bronzewing,exceptions,17
bronzewing,hold_slack_ns,0.008134
bronzewing,line_rate_ratio,1
bronzewing,max_delays_ns,1.997
bronzewing,period_ns,0.909
bronzewing,power_mw,89.1386
bronzewing,setup_slack_ns,0.019225
bronzewing,synth_cells,49605
bronzewing,timed_endpoints,71579
bronzewing,wire_length_um,647815
bronzewing_clip_eco,bench_cycles,42467
bronzewing_clip_eco,bench_frames_end_ns,38335
bronzewing_clip_eco,bench_frames_start_ns,2608
bronzewing_clip_eco,bench_lanes,2
bronzewing_clip_eco,bench_line_quads_per_kclk,500
bronzewing_clip_eco,cell_area_um2,11241.1
bronzewing_clip_eco,core_area_um2,64391
bronzewing_clip_eco,core_aspect,1.6
bronzewing_clip_eco,die_area_um2,66662.9
bronzewing_clip_eco,excepted_endpoints,3441
bronzewing_clip_eco,exceptions,17
bronzewing_clip_eco,hold_slack_ns,0.010059
bronzewing_clip_eco,line_rate_ratio,1
bronzewing_clip_eco,max_delays_ns,1.997
bronzewing_clip_eco,period_ns,0.909
bronzewing_clip_eco,power_mw,89.5427
bronzewing_clip_eco,setup_slack_ns,0.032789
bronzewing_clip_eco,synth_cells,49620
bronzewing_clip_eco,timed_endpoints,71841
bronzewing_clip_eco,wire_length_um,652478
bronzewing_compact,bench_cycles,42173
bronzewing_compact,bench_frames_end_ns,38335
bronzewing_compact,bench_frames_start_ns,2608
bronzewing_compact,bench_lanes,2
bronzewing_compact,bench_line_quads_per_kclk,500
bronzewing_compact,cell_area_um2,11261
bronzewing_compact,core_area_um2,54093.1
bronzewing_compact,core_aspect,1.6
bronzewing_compact,die_area_um2,56177
bronzewing_compact,excepted_endpoints,3353
bronzewing_compact,exceptions,17
bronzewing_compact,hold_slack_ns,0.007573
bronzewing_compact,line_rate_ratio,1
bronzewing_compact,max_delays_ns,1.997
bronzewing_compact,period_ns,0.909
bronzewing_compact,power_mw,90.5671
bronzewing_compact,setup_slack_ns,0.041955
bronzewing_compact,synth_cells,49844
bronzewing_compact,timed_endpoints,71579
bronzewing_compact,wire_length_um,705312
bronzewing_eco,bench_cycles,42173
bronzewing_eco,bench_frames_end_ns,38335
bronzewing_eco,bench_frames_start_ns,2608
bronzewing_eco,bench_lanes,2
bronzewing_eco,bench_line_quads_per_kclk,500
bronzewing_eco,cell_area_um2,11158
bronzewing_eco,core_area_um2,64391
bronzewing_eco,die_area_um2,66662.9
bronzewing_eco,excepted_endpoints,3353
bronzewing_eco,exceptions,17
bronzewing_eco,hold_slack_ns,0.009916
bronzewing_eco,line_rate_ratio,1
bronzewing_eco,max_delays_ns,1.997
bronzewing_eco,period_ns,0.909
bronzewing_eco,power_mw,89.4154
bronzewing_eco,setup_slack_ns,0.013456
bronzewing_eco,synth_cells,49605
bronzewing_eco,timed_endpoints,71579
bronzewing_eco,wire_length_um,647844
bronzewing_fast,bench_cycles,42173
bronzewing_fast,bench_frames_end_ns,33738
bronzewing_fast,bench_frames_start_ns,2295
bronzewing_fast,bench_lanes,2
bronzewing_fast,bench_line_quads_per_kclk,500
bronzewing_fast,cell_area_um2,11413.7
bronzewing_fast,core_area_um2,54093.1
bronzewing_fast,core_aspect,1.6
bronzewing_fast,die_area_um2,56177
bronzewing_fast,excepted_endpoints,3361
bronzewing_fast,exceptions,18
bronzewing_fast,hold_slack_ns,0.00951
bronzewing_fast,line_rate_ratio,1
bronzewing_fast,max_delays_ns,2.797
bronzewing_fast,period_ns,0.8
bronzewing_fast,power_mw,94.335
bronzewing_fast,setup_slack_ns,0.014124
bronzewing_fast,synth_cells,50493
bronzewing_fast,timed_endpoints,71547
bronzewing_fast,wire_length_um,719664
bronzewing_full,bench_cycles,26026
bronzewing_full,bench_frames_end_ns,23449
bronzewing_full,bench_frames_start_ns,2608
bronzewing_full,bench_lanes,4
bronzewing_full,bench_line_quads_per_kclk,1000
bronzewing_full,cell_area_um2,12539.7
bronzewing_full,core_area_um2,64391
bronzewing_full,core_aspect,1.6
bronzewing_full,die_area_um2,66662.9
bronzewing_full,excepted_endpoints,3437
bronzewing_full,exceptions,17
bronzewing_full,hold_slack_ns,0.00741
bronzewing_full,line_rate_ratio,1
bronzewing_full,max_delays_ns,1.997
bronzewing_full,period_ns,0.909
bronzewing_full,power_mw,98.6219
bronzewing_full,setup_slack_ns,0.026014
bronzewing_full,synth_cells,57603
bronzewing_full,timed_endpoints,75079
bronzewing_full,wire_length_um,753766
bronzewing_m8,bench_cycles,26026
bronzewing_m8,bench_frames_end_ns,23449
bronzewing_m8,bench_frames_start_ns,2608
bronzewing_m8,bench_lanes,4
bronzewing_m8,bench_line_quads_per_kclk,1000
bronzewing_m8,cell_area_um2,12446.1
bronzewing_m8,core_area_um2,64391
bronzewing_m8,core_aspect,1.6
bronzewing_m8,die_area_um2,66662.9
bronzewing_m8,excepted_endpoints,3437
bronzewing_m8,exceptions,17
bronzewing_m8,hold_slack_ns,0.008551
bronzewing_m8,line_rate_ratio,1
bronzewing_m8,max_delays_ns,1.997
bronzewing_m8,period_ns,0.909
bronzewing_m8,power_mw,94.6582
bronzewing_m8,setup_slack_ns,0.038134
bronzewing_m8,synth_cells,58682
bronzewing_m8,timed_endpoints,75501
bronzewing_m8,wire_length_um,689816
bronzewing_metal_eco,bench_cycles,42467
bronzewing_metal_eco,bench_frames_end_ns,38335
bronzewing_metal_eco,bench_frames_start_ns,2608
bronzewing_metal_eco,bench_lanes,2
bronzewing_metal_eco,bench_line_quads_per_kclk,500
bronzewing_metal_eco,cell_area_um2,11241.1
bronzewing_metal_eco,core_area_um2,64391
bronzewing_metal_eco,core_aspect,1.6
bronzewing_metal_eco,die_area_um2,66662.9
bronzewing_metal_eco,excepted_endpoints,3441
bronzewing_metal_eco,exceptions,17
bronzewing_metal_eco,hold_slack_ns,0.010051
bronzewing_metal_eco,line_rate_ratio,1
bronzewing_metal_eco,max_delays_ns,1.997
bronzewing_metal_eco,period_ns,0.909
bronzewing_metal_eco,power_mw,89.5391
bronzewing_metal_eco,setup_slack_ns,0.032158
bronzewing_metal_eco,synth_cells,49643
bronzewing_metal_eco,timed_endpoints,71841
bronzewing_metal_eco,wire_length_um,652723
