name,figure,value
fluke_qrd,bench_solve_cycles,35428
fluke_qrd,cell_area_um2,19463
fluke_qrd,core_area_um2,35918.6
fluke_qrd,die_area_um2,36766.2
fluke_qrd,excepted_endpoints,7180
fluke_qrd,exceptions,14
fluke_qrd,hold_slack_ns,0.009524
fluke_qrd,max_delays_ns,1.111
fluke_qrd,period_ns,1.111
fluke_qrd,power_mw,70.6849
fluke_qrd,setup_slack_ns,0.006641
fluke_qrd,synth_cells,112700
fluke_qrd,timed_endpoints,65904
fluke_qrd,wire_length_um,700670
