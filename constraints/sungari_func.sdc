# functional mode
set_case_analysis 0 [get_ports test_mode] ;# the clock mux passes ing_clk and the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_en]   ;# scan shift is off and the clock gates follow their enables

# core clock
# the speed grade's period: 6.4300 ns at 155.52 MHz, 8.5734 ns at 116.64 MHz
create_clock -name core_clk -period $::env(CORE_PERIOD) [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric clock
create_clock -name fab_clk -period 10.0 [get_ports ing_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

# forwarded egress clock
# egr_clk leaves through an inverter, so it rises at the falling edge of fab_clk and the data lands inside the window
# without per-bit delay. Each bit's setup is then checked at the egr_clk rise half a period after its launch.
create_generated_clock -name egr_clk -source [get_ports ing_clk] -master_clock fab_clk -divide_by 1 -invert [get_ports egr_clk]
set_clock_uncertainty -setup 0.30 [get_clocks egr_clk]
set_clock_uncertainty -hold 0.05 [get_clocks egr_clk]

# clock domain crossings
# core_clk and fab_clk are asynchronous. Every path between them is held under 6.0 ns, less than one core period of
# either grade, so that the bits of a Gray pointer never arrive a whole cycle apart. Hold between the two has no meaning.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# ingress bus, from ing_clk at the pin
set_input_delay -clock fab_clk -max 4.5 [get_ports {ing_data[*] ing_soc ing_valid}]
set_input_delay -clock fab_clk -min 1.0 [get_ports {ing_data[*] ing_soc ing_valid}]

# egress bus, from egr_clk at the pin
# data must change between 1.0 and 5.0 ns after the forwarded clock's edge
set_output_delay -clock egr_clk -max 5.0 [get_ports {egr_data[*] egr_soc egr_valid}]
set_output_delay -clock egr_clk -min -1.0 [get_ports {egr_data[*] egr_soc egr_valid}]

source [file join [file dirname [info script]] sungari_board.sdc]
