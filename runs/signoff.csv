name,figure,value
alnasl_dse,bench_line_cycles,32000
alnasl_dse,cell_area_um2,9896.17
alnasl_dse,core_area_um2,47057.2
alnasl_dse,die_area_um2,48988.8
alnasl_dse,excepted_endpoints,1592
alnasl_dse,exceptions,19
alnasl_dse,hold_slack_ns,0.007172
alnasl_dse,max_delays_ns,1
alnasl_dse,period_ns,1
alnasl_dse,power_mw,54.3918
alnasl_dse,setup_slack_ns,0.071975
alnasl_dse,synth_cells,53880
alnasl_dse,timed_endpoints,58776
alnasl_dse,wire_length_um,476968
alnasl_dse_eco,bench_line_cycles,40000
alnasl_dse_eco,cell_area_um2,8127.87
alnasl_dse_eco,core_area_um2,44789.8
alnasl_dse_eco,die_area_um2,46674.7
alnasl_dse_eco,excepted_endpoints,1586
alnasl_dse_eco,exceptions,19
alnasl_dse_eco,hold_slack_ns,0.012254
alnasl_dse_eco,max_delays_ns,1
alnasl_dse_eco,period_ns,1
alnasl_dse_eco,power_mw,55.6569
alnasl_dse_eco,setup_slack_ns,0.101622
alnasl_dse_eco,synth_cells,44773
alnasl_dse_eco,timed_endpoints,49090
alnasl_dse_eco,wire_length_um,403426
