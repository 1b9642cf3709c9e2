name,figure,value
fetch_slice,bench_cycles,3383
fetch_slice,bench_slice_fetch_gbps,36.04
fetch_slice,cell_area_um2,3131.13
fetch_slice,core_area_um2,6505.71
fetch_slice,die_area_um2,23419.2
fetch_slice,excepted_endpoints,0
fetch_slice,exceptions,2
fetch_slice,hold_slack_ns,0.010626
fetch_slice,period_ns,0.888
fetch_slice,power_mw,72.391
fetch_slice,setup_slack_ns,0.001454
fetch_slice,synth_cells,14854
fetch_slice,timed_endpoints,20336
fetch_slice,wire_length_um,278972
fetch_slice_eco,bench_cycles,3389
fetch_slice_eco,bench_slice_fetch_gbps,36.04
fetch_slice_eco,cell_area_um2,3141.17
fetch_slice_eco,core_area_um2,6505.71
fetch_slice_eco,die_area_um2,23419.2
fetch_slice_eco,eco_changed_pct,0
fetch_slice_eco,excepted_endpoints,0
fetch_slice_eco,exceptions,2
fetch_slice_eco,hold_slack_ns,0.009537
fetch_slice_eco,period_ns,0.888
fetch_slice_eco,power_mw,72.3123
fetch_slice_eco,setup_slack_ns,0.007326
fetch_slice_eco,synth_cells,14376
fetch_slice_eco,timed_endpoints,20270
fetch_slice_eco,wire_length_um,281412
program_table,bench_cycles,3383
program_table,bench_slice_fetch_gbps,36.04
program_table,cell_area_um2,2047.35
program_table,core_area_um2,7769.1
program_table,die_area_um2,8172.36
program_table,excepted_endpoints,0
program_table,exceptions,2
program_table,hold_slack_ns,0.012364
program_table,period_ns,0.888
program_table,power_mw,23.5818
program_table,setup_slack_ns,0.004835
program_table,synth_cells,9268
program_table,timed_endpoints,13346
program_table,wire_length_um,118821
whaleback_l1i,bench_cycles,3383
whaleback_l1i,bench_slice_fetch_gbps,36.04
whaleback_l1i,cell_area_um2,5043.79
whaleback_l1i,core_area_um2,185348
whaleback_l1i,die_area_um2,187492
whaleback_l1i,excepted_endpoints,2276
whaleback_l1i,exceptions,12
whaleback_l1i,hold_slack_ns,0.006344
whaleback_l1i,max_delays_ns,39.62
whaleback_l1i,period_ns,0.888
whaleback_l1i,power_mw,405.516
whaleback_l1i,setup_slack_ns,0.005594
whaleback_l1i,synth_cells,16218
whaleback_l1i,timed_endpoints,33676
whaleback_l1i,wire_length_um,946208
whaleback_l1i_eco,bench_cycles,3389
whaleback_l1i_eco,bench_slice_fetch_gbps,36.04
whaleback_l1i_eco,cell_area_um2,4953.58
whaleback_l1i_eco,core_area_um2,185348
whaleback_l1i_eco,die_area_um2,187492
whaleback_l1i_eco,excepted_endpoints,2276
whaleback_l1i_eco,exceptions,12
whaleback_l1i_eco,hold_slack_ns,0.006159
whaleback_l1i_eco,max_delays_ns,39.62
whaleback_l1i_eco,period_ns,0.888
whaleback_l1i_eco,power_mw,405.257
whaleback_l1i_eco,setup_slack_ns,0.00451
whaleback_l1i_eco,synth_cells,16072
whaleback_l1i_eco,timed_endpoints,33572
whaleback_l1i_eco,wire_length_um,962594
