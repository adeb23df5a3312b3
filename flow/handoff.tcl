source [file join [file dirname [info script]] scenes.tcl]

set handoff $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_FINAL)/$top.odb

write_abstract_lef $handoff/$top.lef

# fill cells carry no logic and are left out, as in the final netlist
write_verilog -remove_cells $::env(FILL_CELLS) $handoff/$top.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $handoff/${top}_pwr.v

# each mode as the timer reads it, with the board file merged in and the clocks propagated through the tree
read_scenes slow
propagate_clocks
foreach mode {func shift} {
    write_sdc -mode $mode $handoff/${top}_$mode.sdc
}

# the 116.64 MHz grade's functional constraints, the same file at that grade's period
set ::env(CORE_PERIOD) $::env(HANDOFF_SLOW_GRADE_PERIOD)
read_sdc -mode func $::env(SDC_FILE)
set_mode func
set_propagated_clock [all_clocks]
write_sdc -mode func $handoff/${top}_func_116.sdc
puts "handoff: abstract, netlists and the constraints of both modes and both grades written to $handoff"
