proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top [need SYNTH_TOP]
set out [need SYNTH_OUT]
file mkdir $out

set_thread_count [need SYNTH_THREADS]

# libraries, slow corner, macros last
foreach lib [need SYNTH_LIBS] {
    read_liberty $lib
}
read_lef [need SYNTH_TECH_LEF]

# pads are instantiated by the rtl and must never serve as buffers
set_dont_use [need SYNTH_DONT_USE]

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -shared
set_port_buffer -none
set_layout_estimate -no_port_buffers

# registers and polarity as written, for the rtl and equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_clock_gating -min_bits 8 -cells [need SYNTH_CLOCK_GATE]

# unpacked arrays are named by bit over the whole array, as the rtl check's reader (slang) names them; named by
# element, the 1-bit array queue_last paired in reverse there (slang's queue_last[0] is element 7)
read_rtl -top $top -arrays bits {*}[need SYNTH_SOURCES]
foreach sdc [need SYNTH_SDC] {
    read_sdc $sdc
}

synthesize -stages $out/stages
write_hints $out/hints

write_netlist $out/$top.v
report_cell_usage -flat > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_results > $out/results.rpt
