name,figure,value
rdi_lane,bench_cycles,4644
rdi_lane,bench_fixed_latency_cycles,16.6
rdi_lane,bench_output_gbps,850.16
rdi_lane,bench_steady_end_ns,3665.67
rdi_lane,bench_steady_start_ns,1783.67
rdi_lane,cell_area_um2,4066.42
rdi_lane,core_area_um2,6660.26
rdi_lane,die_area_um2,7022.54
rdi_lane,excepted_endpoints,622
rdi_lane,exceptions,12
rdi_lane,hold_slack_ns,0.007327
rdi_lane,max_delays_ns,0.95
rdi_lane,period_ns,0.941
rdi_lane,power_mw,21.4815
rdi_lane,setup_slack_ns,0.013183
rdi_lane,synth_cells,19218
rdi_lane,timed_endpoints,34286
rdi_lane,wire_length_um,122647
rdi_top,bench_cycles,4644
rdi_top,bench_fixed_latency_cycles,16.6
rdi_top,bench_output_gbps,850.16
rdi_top,bench_steady_end_ns,3665.67
rdi_top,bench_steady_start_ns,1783.67
rdi_top,cell_area_um2,4566.82
rdi_top,core_area_um2,107347
rdi_top,die_area_um2,108985
rdi_top,excepted_endpoints,134
rdi_top,exceptions,13
rdi_top,hold_slack_ns,0.009028
rdi_top,max_delays_ns,0.7
rdi_top,period_ns,0.941
rdi_top,power_mw,209.28
rdi_top,setup_slack_ns,0.032211
rdi_top,synth_cells,17262
rdi_top,timed_endpoints,46918
rdi_top,wire_length_um,541351
