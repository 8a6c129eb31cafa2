name,figure,value
transit_slice,bench_cycles,36349
transit_slice,bench_lookups_per_cycle,1
transit_slice,cell_area_um2,3629.92
transit_slice,core_area_um2,9859.3
transit_slice,die_area_um2,10312.1
transit_slice,excepted_endpoints,0
transit_slice,exceptions,2
transit_slice,hold_slack_ns,0.007901
transit_slice,period_ns,1
transit_slice,power_mw,60.41
transit_slice,setup_slack_ns,0.004178
transit_slice,synth_cells,20238
transit_slice,timed_endpoints,16714
transit_slice,wire_length_um,230161
