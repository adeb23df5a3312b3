# scan shift mode
set_case_analysis 1 [get_ports test_mode] ;# the clock mux gives the fabric registers core_clk and the reset synchronizers pass rst_n straight through
set_case_analysis 1 [get_ports scan_en]   ;# every scan flop takes its scan input and the clock gates stay open

# scan clock
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# forwarded egress clock
# egr_clk carries the scan clock through the clock mux and the forwarding inverter, and is declared so that its pin is timed
create_generated_clock -name egr_clk -source [get_ports core_clk] -master_clock scan_clk -divide_by 1 -invert [get_ports egr_clk]
set_clock_uncertainty -setup 0.26 [get_clocks egr_clk]
set_clock_uncertainty -hold 0.05 [get_clocks egr_clk]

# scan inputs and outputs
# chain k enters on ing_data[k] and leaves on egr_data[k], and the other bus pins keep the same budget
set_input_delay -clock scan_clk -max 4.5 [get_ports {ing_data[*] ing_soc ing_valid}]
set_input_delay -clock scan_clk -min 1.0 [get_ports {ing_data[*] ing_soc ing_valid}]
set_output_delay -clock scan_clk -max 5.0 [get_ports {egr_data[*] egr_soc egr_valid}]
set_output_delay -clock scan_clk -min -1.0 [get_ports {egr_data[*] egr_soc egr_valid}]

source [file join [file dirname [info script]] sungari_board.sdc]
