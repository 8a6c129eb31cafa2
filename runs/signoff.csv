name,figure,value
transit_engine,bench_cycles,36349
transit_engine,bench_lookups_per_cycle,1
transit_engine,cell_area_um2,5611.75
transit_engine,core_area_um2,122040
transit_engine,die_area_um2,122360
transit_engine,excepted_endpoints,422
transit_engine,exceptions,20
transit_engine,hold_slack_ns,0.007028
transit_engine,max_delays_ns,2.5
transit_engine,period_ns,1
transit_engine,power_mw,497.199
transit_engine,setup_slack_ns,0.005185
transit_engine,synth_cells,29502
transit_engine,timed_endpoints,23536
transit_engine,wire_length_um,684281
transit_engine_r2,bench_cycles,36349
transit_engine_r2,bench_lookups_per_cycle,1
transit_engine_r2,cell_area_um2,5756.71
transit_engine_r2,core_area_um2,122040
transit_engine_r2,die_area_um2,122360
transit_engine_r2,excepted_endpoints,422
transit_engine_r2,exceptions,20
transit_engine_r2,hold_slack_ns,0.007042
transit_engine_r2,max_delays_ns,2.5
transit_engine_r2,period_ns,1
transit_engine_r2,power_mw,499.115
transit_engine_r2,setup_slack_ns,-0.087061
transit_engine_r2,synth_cells,29502
transit_engine_r2,timed_endpoints,23536
transit_engine_r2,wire_length_um,729542
transit_slice,bench_cycles,36349
transit_slice,bench_lookups_per_cycle,1
transit_slice,cell_area_um2,3651.42
transit_slice,core_area_um2,9859.3
transit_slice,die_area_um2,10312.1
transit_slice,excepted_endpoints,0
transit_slice,exceptions,2
transit_slice,hold_slack_ns,0.007619
transit_slice,period_ns,1
transit_slice,power_mw,60.4303
transit_slice,setup_slack_ns,0.003057
transit_slice,synth_cells,20238
transit_slice,timed_endpoints,16714
transit_slice,wire_length_um,231805
transit_slice_r2,bench_cycles,36349
transit_slice_r2,bench_lookups_per_cycle,1
transit_slice_r2,cell_area_um2,3651.42
transit_slice_r2,core_area_um2,9859.3
transit_slice_r2,die_area_um2,10312.1
transit_slice_r2,excepted_endpoints,0
transit_slice_r2,exceptions,2
transit_slice_r2,hold_slack_ns,0.007619
transit_slice_r2,period_ns,1
transit_slice_r2,power_mw,60.4544
transit_slice_r2,setup_slack_ns,0.002872
transit_slice_r2,synth_cells,20238
transit_slice_r2,timed_endpoints,16714
transit_slice_r2,wire_length_um,231805
