name,figure,value
alp,bench_scan_cycles,1663
alp,cell_area_um2,1.8156e+06
alp,core_area_um2,4.66361e+06
alp,die_area_um2,4.75776e+06
alp,excepted_endpoints,2212
alp,exceptions,11
alp,hold_slack_ns,0.010466
alp,max_delays_ns,113.686
alp,period_ns,7.843
alp,power_mw,71.6287
alp,setup_slack_ns,0.200717
alp,synth_cells,101527
alp,timed_endpoints,53782
alp,wire_length_um,5.14472e+06
