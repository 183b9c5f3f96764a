name,figure,value
mat_stage,bench_cycles,4000
mat_stage,bench_headers,4000
mat_stage,bench_latency,26
mat_stage,cell_area_um2,4005.48
mat_stage,core_area_um2,31843.7
mat_stage,die_area_um2,32621.9
mat_stage,excepted_endpoints,588
mat_stage,exceptions,10
mat_stage,hold_slack_ns,0.00032
mat_stage,max_delays_ns,0.889
mat_stage,period_ns,0.889
mat_stage,power_mw,66.4523
mat_stage,setup_slack_ns,0.000562
mat_stage,synth_cells,18652
mat_stage,timed_endpoints,24878
mat_stage,wire_length_um,431615
