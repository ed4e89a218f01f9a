name,figure,value
fluke_qrd,bench_solve_cycles,35428
fluke_qrd,cell_area_um2,19829.3
fluke_qrd,core_area_um2,35918.6
fluke_qrd,die_area_um2,36766.2
fluke_qrd,excepted_endpoints,7186
fluke_qrd,exceptions,14
fluke_qrd,hold_slack_ns,0.008493
fluke_qrd,max_delays_ns,1.111
fluke_qrd,period_ns,1.111
fluke_qrd,power_mw,71.2699
fluke_qrd,setup_slack_ns,0.001051
fluke_qrd,synth_cells,112940
fluke_qrd,timed_endpoints,65904
fluke_qrd,wire_length_um,716311
