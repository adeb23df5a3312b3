# synthesis only: the clock gates are inferred only where every register's reset and the test mode pin are timed
# from a port, so the reset's delay bound is replaced by an input delay here. Layout and sign-off keep the bound.
unset_path_exceptions -from [get_ports rst_n]
set_input_delay 0 -clock core_clk [get_ports {rst_n test_mode scan_en}]
