# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# asynchronous pins
# test_mode and scan_en get no bound, because case analysis holds them in every mode and they start no path.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n] ;# released through a reset synchronizer in each domain
set_false_path -hold -from [get_ports rst_n]                    ;# asynchronous to both clocks
set_max_delay 8.0 -ignore_clock_latency -from [get_ports egr_ready] ;# traffic manager's own clock, synchronized in egr_tx
set_false_path -hold -from [get_ports egr_ready]                    ;# asynchronous to the fabric clock
set_max_delay 8.0 -ignore_clock_latency -to [get_ports ing_ready] ;# synchronized by the fabric
set_false_path -hold -to [get_ports ing_ready]                    ;# the fabric samples it through its own synchronizer
