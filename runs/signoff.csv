name,figure,value
mat_stage,bench_cycles,4000
mat_stage,bench_headers,4000
mat_stage,bench_latency,26
mat_stage,cell_area_um2,4134.87
mat_stage,core_area_um2,31843.7
mat_stage,die_area_um2,32621.9
mat_stage,excepted_endpoints,588
mat_stage,exceptions,10
mat_stage,hold_slack_ns,0.002161
mat_stage,max_delays_ns,0.889
mat_stage,period_ns,0.889
mat_stage,power_mw,66.7682
mat_stage,setup_slack_ns,0.013386
mat_stage,synth_cells,18428
mat_stage,timed_endpoints,24878
mat_stage,wire_length_um,435047
mat_top,bench_cycles,4000
mat_top,bench_headers,4000
mat_top,bench_latency,26
mat_top,cell_area_um2,3582.61
mat_top,core_area_um2,171955
mat_top,die_area_um2,175748
mat_top,excepted_endpoints,356
mat_top,exceptions,18
mat_top,hold_slack_ns,0.006039
mat_top,max_delays_ns,10.889
mat_top,period_ns,0.889
mat_top,power_mw,337.962
mat_top,setup_slack_ns,0.007056
mat_top,synth_cells,19753
mat_top,throughput_ghps,1.12486
mat_top,timed_endpoints,25910
mat_top,wire_length_um,242291
