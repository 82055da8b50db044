name,figure,value
color_decoder,bench_first_pixel_latency,13
color_decoder,bench_idle_end_ns,1323.06
color_decoder,bench_idle_start_ns,211.556
color_decoder,bench_samples_per_cycle,31.948
color_decoder,bench_samples_per_cycle_width_13,31.9233
color_decoder,bench_samples_per_cycle_width_7,31.943
color_decoder,bench_workload_end_ns,2447.15
color_decoder,bench_workload_start_ns,167.837
color_decoder,cell_area_um2,32345.7
color_decoder,core_area_um2,77703.5
color_decoder,die_area_um2,80151.3
color_decoder,excepted_endpoints,1776
color_decoder,exceptions,9
color_decoder,hold_slack_ns,0.004485
color_decoder,max_delays_ns,10.7407
color_decoder,period_ns,0.7407
color_decoder,power_mw,321.986
color_decoder,setup_slack_ns,0.010962
color_decoder,synth_cells,150298
color_decoder,timed_endpoints,206980
color_decoder,wire_length_um,2.59602e+06
