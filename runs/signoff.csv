name,figure,value
alp,bench_scan_cycles,1663
alp,cell_area_um2,1.84738e+06
alp,core_area_um2,4.66361e+06
alp,die_area_um2,4.75776e+06
alp,excepted_endpoints,2234
alp,exceptions,12
alp,hold_slack_ns,0.05924
alp,max_delays_ns,113.686
alp,period_ns,7.843
alp,power_mw,72.0203
alp,setup_slack_ns,0.084695
alp,synth_cells,103569
alp,timed_endpoints,55448
alp,wire_length_um,5.32006e+06
