name,figure,value
alp,bench_scan_cycles,1663
alp,cell_area_um2,1.81391e+06
alp,core_area_um2,4.66361e+06
alp,die_area_um2,4.75776e+06
alp,excepted_endpoints,2212
alp,exceptions,11
alp,hold_slack_ns,0.006381
alp,max_delays_ns,113.686
alp,period_ns,7.843
alp,power_mw,72.3563
alp,setup_slack_ns,0.131463
alp,synth_cells,101308
alp,timed_endpoints,53896
alp,wire_length_um,5.14348e+06
