name,figure,value
mxu_strip,bench_cycles,1623
mxu_strip,bench_macs_per_cycle,32
mxu_strip,bench_result_latency_cycles,36
mxu_strip,cell_area_um2,3374.45
mxu_strip,core_area_um2,7257.92
mxu_strip,die_area_um2,7678.99
mxu_strip,excepted_endpoints,0
mxu_strip,exceptions,2
mxu_strip,hold_slack_ns,0.010864
mxu_strip,period_ns,1.25
mxu_strip,power_mw,8.45702
mxu_strip,setup_slack_ns,0.055047
mxu_strip,synth_cells,16665
mxu_strip,timed_endpoints,16280
mxu_strip,wire_length_um,90353.6
