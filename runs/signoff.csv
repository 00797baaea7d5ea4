name,figure,value
bronzewing,bench_cycles,42171
bronzewing,bench_frames_end_ns,38333
bronzewing,bench_frames_start_ns,2608
bronzewing,bench_lanes,2
bronzewing,bench_line_quads_per_kclk,500
bronzewing,cell_area_um2,10992.8
bronzewing,core_area_um2,64391
bronzewing,die_area_um2,66662.9
bronzewing,excepted_endpoints,3428
bronzewing,exceptions,16
bronzewing,hold_slack_ns,0.009588
bronzewing,line_rate_ratio,1
bronzewing,max_delays_ns,0.909
bronzewing,period_ns,0.909
bronzewing,power_mw,129.671
bronzewing,setup_slack_ns,0.020715
bronzewing,synth_cells,50254
bronzewing,timed_endpoints,70858
bronzewing,wire_length_um,624891
