name,figure,value
mxu_strip,bench_cycles,1623
mxu_strip,bench_macs_per_cycle,32
mxu_strip,bench_result_latency_cycles,36
mxu_strip,cell_area_um2,3125.5
mxu_strip,core_area_um2,7257.92
mxu_strip,die_area_um2,7678.99
mxu_strip,excepted_endpoints,0
mxu_strip,exceptions,2
mxu_strip,hold_slack_ns,0.005083
mxu_strip,period_ns,1.25
mxu_strip,power_mw,8.22024
mxu_strip,setup_slack_ns,0.095588
mxu_strip,synth_cells,16665
mxu_strip,timed_endpoints,16280
mxu_strip,wire_length_um,93343
mxu_tile,bench_cycles,1623
mxu_tile,bench_macs_per_cycle,32
mxu_tile,bench_result_latency_cycles,36
mxu_tile,cell_area_um2,1750.11
mxu_tile,core_area_um2,56327.1
mxu_tile,die_area_um2,57368.1
mxu_tile,excepted_endpoints,2382
mxu_tile,exceptions,8
mxu_tile,hold_slack_ns,0.009101
mxu_tile,max_delays_ns,11.25
mxu_tile,period_ns,1.25
mxu_tile,power_mw,45.1181
mxu_tile,setup_slack_ns,0.128027
mxu_tile,synth_cells,7456
mxu_tile,timed_endpoints,11470
mxu_tile,wire_length_um,110217
