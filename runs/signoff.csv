name,figure,value
alp,bench_scan_cycles,1663
alp,cell_area_um2,1.84761e+06
alp,core_area_um2,4.66361e+06
alp,die_area_um2,4.75776e+06
alp,excepted_endpoints,2250
alp,exceptions,12
alp,hold_slack_ns,0.105223
alp,max_delays_ns,113.686
alp,period_ns,7.843
alp,power_mw,72.5748
alp,setup_slack_ns,0.161045
alp,synth_cells,100881
alp,timed_endpoints,56490
alp,wire_length_um,5.32203e+06
alp_a1,bench_scan_cycles,1663
alp_a1,cell_area_um2,1.82711e+06
alp_a1,core_area_um2,4.66361e+06
alp_a1,die_area_um2,4.75776e+06
alp_a1,excepted_endpoints,2248
alp_a1,exceptions,12
alp_a1,hold_slack_ns,0.103632
alp_a1,max_delays_ns,113.686
alp_a1,period_ns,7.843
alp_a1,power_mw,57.1199
alp_a1,setup_slack_ns,0.258432
alp_a1,synth_cells,99306
alp_a1,timed_endpoints,56910
alp_a1,wire_length_um,5.30936e+06
alp_a2,bench_scan_cycles,1680
alp_a2,cell_area_um2,1.86818e+06
alp_a2,core_area_um2,4.66361e+06
alp_a2,die_area_um2,4.75776e+06
alp_a2,excepted_endpoints,3678
alp_a2,exceptions,15
alp_a2,hold_slack_ns,0.101921
alp_a2,max_delays_ns,124.664
alp_a2,multicycles,3
alp_a2,period_ns,6.666
alp_a2,power_mw,62.7536
alp_a2,setup_slack_ns,0.308015
alp_a2,synth_cells,101667
alp_a2,timed_endpoints,57264
alp_a2,wire_length_um,5.43592e+06
alp_b1,bench_scan_cycles,1663
alp_b1,cell_area_um2,1.84761e+06
alp_b1,core_area_um2,4.66361e+06
alp_b1,die_area_um2,4.75776e+06
alp_b1,excepted_endpoints,2248
alp_b1,exceptions,11
alp_b1,hold_slack_ns,0.105223
alp_b1,max_delays_ns,57.843
alp_b1,period_ns,7.843
alp_b1,power_mw,72.576
alp_b1,setup_slack_ns,0.161045
alp_b1,synth_cells,100518
alp_b1,timed_endpoints,56494
alp_b1,wire_length_um,5.32433e+06
alp_b2,bench_scan_cycles,1663
alp_b2,cell_area_um2,1.82711e+06
alp_b2,core_area_um2,4.66361e+06
alp_b2,die_area_um2,4.75776e+06
alp_b2,excepted_endpoints,2246
alp_b2,exceptions,11
alp_b2,hold_slack_ns,0.103572
alp_b2,max_delays_ns,57.843
alp_b2,period_ns,7.843
alp_b2,power_mw,57.1225
alp_b2,setup_slack_ns,0.258432
alp_b2,synth_cells,99273
alp_b2,timed_endpoints,56914
alp_b2,wire_length_um,5.31198e+06
