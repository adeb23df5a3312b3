name,figure,value
sungari,bench_cell_cycles,17.08
sungari,bench_copy_cycles,17.04
sungari,bench_read_latency_max,4
sungari,bench_read_latency_min,4
sungari,cell_area_um2,1.08239e+06
sungari,core_area_um2,4.64049e+06
sungari,die_area_um2,8.33477e+06
sungari,excepted_endpoints,20426
sungari,exceptions,14
sungari,hold_slack_ns,0.089337
sungari,max_delays_ns,8
sungari,period_ns,8.5734
sungari,power_mw,149.856
sungari,read_latency_spread,0
sungari,setup_slack_ns,0.688369
sungari,synth_cells,34538
sungari,timed_endpoints,67762
sungari,wire_length_um,4.38475e+06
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
