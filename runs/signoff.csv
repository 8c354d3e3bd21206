name,figure,value
rov_bank,bench_cycles,3208
rov_bank,bench_pixels_per_clock,24
rov_bank,bench_window_from_ns,604.372
rov_bank,bench_window_to_ns,2828.37
rov_bank,cell_area_um2,3760.14
rov_bank,core_area_um2,10601.4
rov_bank,die_area_um2,11317.1
rov_bank,excepted_endpoints,0
rov_bank,exceptions,2
rov_bank,hold_slack_ns,0.009504
rov_bank,period_ns,1.111
rov_bank,power_mw,17.1162
rov_bank,setup_slack_ns,0.027338
rov_bank,synth_cells,20636
rov_bank,timed_endpoints,21856
rov_bank,wire_length_um,150828
rov_top,bench_cycles,3208
rov_top,bench_pixels_per_clock,24
rov_top,bench_window_from_ns,604.372
rov_top,bench_window_to_ns,2828.37
rov_top,cell_area_um2,13729.1
rov_top,core_area_um2,25552.3
rov_top,die_area_um2,98503.8
rov_top,excepted_endpoints,346
rov_top,exceptions,16
rov_top,hold_slack_ns,0.009451
rov_top,max_delays_ns,6.111
rov_top,period_ns,1.111
rov_top,power_mw,122.676
rov_top,setup_slack_ns,0.039216
rov_top,synth_cells,58856
rov_top,timed_endpoints,75512
rov_top,wire_length_um,702312
