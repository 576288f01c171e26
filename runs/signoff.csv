name,figure,value
mxu_strip,bench_cycles,1623
mxu_strip,bench_macs_per_cycle,32
mxu_strip,bench_result_latency_cycles,36
mxu_strip,cell_area_um2,3236.59
mxu_strip,core_area_um2,7257.92
mxu_strip,die_area_um2,7678.99
mxu_strip,excepted_endpoints,0
mxu_strip,exceptions,2
mxu_strip,hold_slack_ns,0.00342
mxu_strip,period_ns,1.25
mxu_strip,power_mw,8.19427
mxu_strip,setup_slack_ns,0.120905
mxu_strip,synth_cells,16665
mxu_strip,timed_endpoints,16280
mxu_strip,wire_length_um,94522.2
mxu_tile,bench_cycles,1623
mxu_tile,bench_macs_per_cycle,32
mxu_tile,bench_result_latency_cycles,36
mxu_tile,cell_area_um2,1771.47
mxu_tile,core_area_um2,56327.1
mxu_tile,die_area_um2,57368.1
mxu_tile,excepted_endpoints,2382
mxu_tile,exceptions,8
mxu_tile,hold_slack_ns,0.006247
mxu_tile,max_delays_ns,11.25
mxu_tile,period_ns,1.25
mxu_tile,power_mw,12.202
mxu_tile,setup_slack_ns,0.118108
mxu_tile,synth_cells,7456
mxu_tile,timed_endpoints,11470
mxu_tile,wire_length_um,108714
