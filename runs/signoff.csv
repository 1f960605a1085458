name,figure,value
wdf,bench_band_pixels_per_line,128
wdf,bench_output_latency_max_cycles,6600
wdf,bench_output_latency_min_cycles,6600
wdf,bench_tracker_update_cycles,24
wdf,cell_area_um2,567829
wdf,core_area_um2,1.75234e+06
wdf,die_area_um2,1.81474e+06
wdf,excepted_endpoints,10842
wdf,exceptions,10
wdf,hold_slack_ns,0.065545
wdf,max_delays_ns,7
wdf,period_ns,7.407
wdf,power_mw,22.8401
wdf,setup_slack_ns,1.23042
wdf,synth_cells,28029
wdf,timed_endpoints,29340
wdf,wire_length_um,1.56318e+06
wdf_165,bench_band_pixels_per_line,128
wdf_165,bench_centre_error_max_lsb,1
wdf_165,bench_output_latency_max_cycles,6600
wdf_165,bench_output_latency_min_cycles,6600
wdf_165,bench_threshold_one_flags,1856
wdf_165,bench_tracker_update_cycles,24
wdf_165,bench_zero_threshold_flags,0
wdf_165,cell_area_um2,602263
wdf_165,core_area_um2,1.75234e+06
wdf_165,die_area_um2,1.81474e+06
wdf_165,excepted_endpoints,10842
wdf_165,exceptions,10
wdf_165,hold_slack_ns,0.084901
wdf_165,max_delays_ns,5.7
wdf_165,period_ns,6.061
wdf_165,power_mw,28.2616
wdf_165,setup_slack_ns,0.529039
wdf_165,synth_cells,28801
wdf_165,timed_endpoints,29340
wdf_165,wire_length_um,1.58388e+06
wdf_165_low_power,bench_band_pixels_per_line,128
wdf_165_low_power,bench_centre_error_max_lsb,1
wdf_165_low_power,bench_output_latency_max_cycles,6600
wdf_165_low_power,bench_output_latency_min_cycles,6600
wdf_165_low_power,bench_threshold_one_flags,1889
wdf_165_low_power,bench_tracker_update_cycles,24
wdf_165_low_power,bench_zero_threshold_flags,0
wdf_165_low_power,cell_area_um2,601604
wdf_165_low_power,core_area_um2,1.75234e+06
wdf_165_low_power,die_area_um2,1.81474e+06
wdf_165_low_power,excepted_endpoints,10898
wdf_165_low_power,exceptions,10
wdf_165_low_power,hold_slack_ns,0.090583
wdf_165_low_power,max_delays_ns,5.7
wdf_165_low_power,period_ns,6.061
wdf_165_low_power,power_mw,17.6678
wdf_165_low_power,setup_slack_ns,0.617033
wdf_165_low_power,synth_cells,28901
wdf_165_low_power,timed_endpoints,29455
wdf_165_low_power,wire_length_um,1.6243e+06
wdf_compact,bench_band_pixels_per_line,128
wdf_compact,bench_centre_error_max_lsb,1
wdf_compact,bench_output_latency_max_cycles,6600
wdf_compact,bench_output_latency_min_cycles,6600
wdf_compact,bench_threshold_one_flags,1889
wdf_compact,bench_tracker_update_cycles,24
wdf_compact,bench_zero_threshold_flags,0
wdf_compact,cell_area_um2,590264
wdf_compact,core_area_um2,1.3836e+06
wdf_compact,die_area_um2,1.44364e+06
wdf_compact,excepted_endpoints,10898
wdf_compact,exceptions,10
wdf_compact,hold_slack_ns,0.082961
wdf_compact,max_delays_ns,7
wdf_compact,period_ns,7.407
wdf_compact,power_mw,14.866
wdf_compact,setup_slack_ns,1.12039
wdf_compact,synth_cells,28169
wdf_compact,timed_endpoints,29455
wdf_compact,wire_length_um,1.49243e+06
wdf_eco,bench_band_pixels_per_line,128
wdf_eco,bench_centre_error_max_lsb,1
wdf_eco,bench_output_latency_max_cycles,6600
wdf_eco,bench_output_latency_min_cycles,6600
wdf_eco,bench_tracker_update_cycles,24
wdf_eco,cell_area_um2,568871
wdf_eco,core_area_um2,1.75234e+06
wdf_eco,die_area_um2,1.81474e+06
wdf_eco,excepted_endpoints,10842
wdf_eco,exceptions,10
wdf_eco,hold_slack_ns,0.065702
wdf_eco,max_delays_ns,7
wdf_eco,period_ns,7.407
wdf_eco,power_mw,22.8495
wdf_eco,setup_slack_ns,1.23019
wdf_eco,synth_cells,28006
wdf_eco,timed_endpoints,29340
wdf_eco,wire_length_um,1.57507e+06
wdf_low_power,bench_band_pixels_per_line,128
wdf_low_power,bench_centre_error_max_lsb,1
wdf_low_power,bench_output_latency_max_cycles,6600
wdf_low_power,bench_output_latency_min_cycles,6600
wdf_low_power,bench_threshold_one_flags,1889
wdf_low_power,bench_tracker_update_cycles,24
wdf_low_power,bench_zero_threshold_flags,0
wdf_low_power,cell_area_um2,598783
wdf_low_power,core_area_um2,1.75234e+06
wdf_low_power,die_area_um2,1.81474e+06
wdf_low_power,excepted_endpoints,10898
wdf_low_power,exceptions,10
wdf_low_power,hold_slack_ns,0.077088
wdf_low_power,max_delays_ns,7
wdf_low_power,period_ns,7.407
wdf_low_power,power_mw,14.5506
wdf_low_power,setup_slack_ns,1.13689
wdf_low_power,synth_cells,28169
wdf_low_power,timed_endpoints,29455
wdf_low_power,wire_length_um,1.61184e+06
wdf_metal_eco,bench_band_pixels_per_line,128
wdf_metal_eco,bench_centre_error_max_lsb,1
wdf_metal_eco,bench_output_latency_max_cycles,6600
wdf_metal_eco,bench_output_latency_min_cycles,6600
wdf_metal_eco,bench_threshold_one_flags,1856
wdf_metal_eco,bench_tracker_update_cycles,24
wdf_metal_eco,bench_zero_threshold_flags,0
wdf_metal_eco,cell_area_um2,593205
wdf_metal_eco,core_area_um2,1.75234e+06
wdf_metal_eco,die_area_um2,1.81474e+06
wdf_metal_eco,excepted_endpoints,10842
wdf_metal_eco,exceptions,10
wdf_metal_eco,hold_slack_ns,0.06645
wdf_metal_eco,max_delays_ns,7
wdf_metal_eco,period_ns,7.407
wdf_metal_eco,power_mw,22.8917
wdf_metal_eco,setup_slack_ns,1.22915
wdf_metal_eco,synth_cells,27969
wdf_metal_eco,timed_endpoints,29340
wdf_metal_eco,wire_length_um,1.5972e+06
wdf_tapeout,bench_band_pixels_per_line,128
wdf_tapeout,bench_centre_error_max_lsb,1
wdf_tapeout,bench_output_latency_max_cycles,6600
wdf_tapeout,bench_output_latency_min_cycles,6600
wdf_tapeout,bench_tracker_update_cycles,24
wdf_tapeout,cell_area_um2,593205
wdf_tapeout,core_area_um2,1.75234e+06
wdf_tapeout,die_area_um2,1.81474e+06
wdf_tapeout,excepted_endpoints,10842
wdf_tapeout,exceptions,10
wdf_tapeout,hold_slack_ns,0.066389
wdf_tapeout,max_delays_ns,7
wdf_tapeout,period_ns,7.407
wdf_tapeout,power_mw,22.8897
wdf_tapeout,setup_slack_ns,1.22994
wdf_tapeout,synth_cells,28006
wdf_tapeout,timed_endpoints,29340
wdf_tapeout,wire_length_um,1.59241e+06
