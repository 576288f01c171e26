name,figure,value
mxu_strip,bench_cycles,1623
mxu_strip,bench_macs_per_cycle,32
mxu_strip,bench_result_latency_cycles,36
mxu_strip,cell_area_um2,3223.67
mxu_strip,core_area_um2,7257.92
mxu_strip,die_area_um2,7678.99
mxu_strip,excepted_endpoints,0
mxu_strip,exceptions,2
mxu_strip,hold_slack_ns,0.002458
mxu_strip,period_ns,1.25
mxu_strip,power_mw,8.17663
mxu_strip,setup_slack_ns,0.099012
mxu_strip,synth_cells,16665
mxu_strip,timed_endpoints,16280
mxu_strip,wire_length_um,94657.9
mxu_tile,bench_cycles,1623
mxu_tile,bench_macs_per_cycle,32
mxu_tile,bench_result_latency_cycles,36
mxu_tile,cell_area_um2,1785.1
mxu_tile,core_area_um2,56327.1
mxu_tile,die_area_um2,57368.1
mxu_tile,excepted_endpoints,2386
mxu_tile,exceptions,8
mxu_tile,hold_slack_ns,0.009301
mxu_tile,max_delays_ns,11.25
mxu_tile,period_ns,1.25
mxu_tile,power_mw,44.8252
mxu_tile,setup_slack_ns,0.110475
mxu_tile,synth_cells,7469
mxu_tile,timed_endpoints,11475
mxu_tile,wire_length_um,110723
