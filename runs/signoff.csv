name,figure,value
sungari,bench_cell_cycles,17.08
sungari,bench_copy_cycles,17.04
sungari,bench_read_latency_max,4
sungari,bench_read_latency_min,4
sungari,cell_area_um2,1.0829e+06
sungari,core_area_um2,4.64049e+06
sungari,die_area_um2,8.33477e+06
sungari,excepted_endpoints,20496
sungari,exceptions,14
sungari,hold_slack_ns,0.081029
sungari,max_delays_ns,14
sungari,period_ns,8.5734
sungari,power_mw,145.019
sungari,read_latency_spread,0
sungari,setup_slack_ns,0.549518
sungari,synth_cells,34707
sungari,timed_endpoints,68022
sungari,wire_length_um,4.06126e+06
sungari_155,bench_cell_cycles,22.68
sungari_155,bench_cell_ns,145.832
sungari_155,bench_copy_cycles,22.56
sungari_155,bench_copy_ns,145.061
sungari_155,bench_read_latency_max,4
sungari_155,bench_read_latency_min,4
sungari_155,cell_area_um2,1.0829e+06
sungari_155,core_area_um2,4.64049e+06
sungari_155,die_area_um2,8.33477e+06
sungari_155,excepted_endpoints,20496
sungari_155,exceptions,14
sungari_155,hold_slack_ns,0.081029
sungari_155,max_delays_ns,14
sungari_155,period_ns,6.43
sungari_155,power_mw,151.137
sungari_155,read_latency_spread,0
sungari_155,setup_slack_ns,0.210408
sungari_155,synth_cells,34707
sungari_155,timed_endpoints,68022
sungari_155,wire_length_um,4.06126e+06
sungari_23,bench_cell_cycles,17.08
sungari_23,bench_copy_cycles,17.04
sungari_23,bench_read_latency_max,4
sungari_23,bench_read_latency_min,4
sungari_23,cell_area_um2,1.0829e+06
sungari_23,core_area_um2,4.64049e+06
sungari_23,die_area_um2,8.33477e+06
sungari_23,excepted_endpoints,20498
sungari_23,exceptions,14
sungari_23,hold_slack_ns,0.081069
sungari_23,max_delays_ns,14
sungari_23,period_ns,8.5734
sungari_23,power_mw,145.02
sungari_23,read_latency_spread,0
sungari_23,setup_slack_ns,0.549491
sungari_23,synth_cells,34640
sungari_23,timed_endpoints,68026
sungari_23,wire_length_um,4.06404e+06
sungari_23_155,bench_cell_cycles,22.68
sungari_23_155,bench_cell_ns,145.832
sungari_23_155,bench_copy_cycles,22.56
sungari_23_155,bench_copy_ns,145.061
sungari_23_155,bench_read_latency_max,4
sungari_23_155,bench_read_latency_min,4
sungari_23_155,cell_area_um2,1.0829e+06
sungari_23_155,core_area_um2,4.64049e+06
sungari_23_155,die_area_um2,8.33477e+06
sungari_23_155,excepted_endpoints,20498
sungari_23_155,exceptions,14
sungari_23_155,hold_slack_ns,0.081069
sungari_23_155,max_delays_ns,14
sungari_23_155,period_ns,6.43
sungari_23_155,power_mw,151.138
sungari_23_155,read_latency_spread,0
sungari_23_155,setup_slack_ns,0.210478
sungari_23_155,synth_cells,34640
sungari_23_155,timed_endpoints,68026
sungari_23_155,wire_length_um,4.06404e+06
sungari_efci,bench_cell_cycles,17.08
sungari_efci,bench_copy_cycles,17.04
sungari_efci,bench_read_latency_max,4
sungari_efci,bench_read_latency_min,4
sungari_efci,cell_area_um2,1.08843e+06
sungari_efci,core_area_um2,4.64049e+06
sungari_efci,die_area_um2,8.33477e+06
sungari_efci,excepted_endpoints,20502
sungari_efci,exceptions,14
sungari_efci,hold_slack_ns,0.089464
sungari_efci,max_delays_ns,8
sungari_efci,period_ns,8.5734
sungari_efci,power_mw,149.909
sungari_efci,read_latency_spread,0
sungari_efci,setup_slack_ns,0.583975
sungari_efci,synth_cells,34623
sungari_efci,timed_endpoints,67986
sungari_efci,wire_length_um,4.46246e+06
