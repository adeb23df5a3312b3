source [file join [file dirname [info script]] setup.tcl]

# one corner a session, so that the forwarded clock's latency is not mixed between corners
set corner $::env(TIMING_CORNER)
read_db $build/8_place.odb
foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(RC_SCRIPT)
estimate_parasitics -placement

# before the tree the forwarded clock is given the delay of its own pad, driven with a tree buffer's edge, as its
# latency, and both trees count as equal
set clock_pad [get_cells [[pad_of egr_clk] getName]]
set_assigned_transition 0.2 [get_pins -of_objects $clock_pad -filter "name == c2p"]
with_output_to_variable dcalc {
    report_dcalc -from [get_pins -of_objects $clock_pad -filter "name == c2p"] \
        -to [get_pins -of_objects $clock_pad -filter "name == pad"]
}
if {![regexp {Delay = ([0-9.]+)} $dcalc -> pad_delay]} {
    error "timing: no delay for the egr_clk pad"
}
set_clock_latency -source $pad_delay [get_clocks egr_clk]

set timing $build/8_place.timing_$corner.rpt
set out [open $timing w]
puts $out "placed timing at the $corner corner, clocks ideal, wires estimated from the placement"
puts $out "egr_clk latency: $pad_delay ns, the delay of its own pad"
close $out

proc section {title args} {
    set out [open $::timing a]
    puts $out "\n== $title"
    close $out
    foreach command $args {
        uplevel #0 "$command >> $::timing"
    }
}

section "worst slack by group" {report_checks -path_delay max -format slack_only -digits 3} \
    {report_checks -path_delay min -format slack_only -digits 3}
section "WNS and TNS" {report_worst_slack -max -digits 3} {report_tns -max -digits 3} \
    {report_worst_slack -min -digits 3} {report_tns -min -digits 3}
section "worst setup paths" {report_checks -path_delay max -group_path_count 5 -format end}
section "worst hold paths" {report_checks -path_delay min -group_path_count 5 -format end}

# egress window: data at the pins between 1.0 ns and 5.0 ns after egr_clk
set egress [get_ports {egr_data[*] egr_soc egr_valid}]
section "egress window" \
    {report_checks -path_delay max -to $egress -format full_clock_expanded} \
    {report_checks -path_delay min -to $egress -format full_clock_expanded}

# hold into the SRAM inputs, worst pin of each macro
set out [open $timing a]
puts $out "\n== SRAM input hold"
foreach inst [concat [macros_of RM_IHPSG13_1P_1024x64_c2_bm_bist] [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist] \
                     [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]] {
    set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set worst [lindex [find_timing_paths -path_delay min -to $pins -group_path_count 1] 0]
    if {$worst eq ""} {
        puts $out [format "%-50s no timed input" [$inst getName]]
    } else {
        puts $out [format "%-50s %7.3f  %s" [$inst getName] [get_property $worst slack] \
            [get_full_name [get_property $worst endpoint]]]
    }
}
close $out

puts [exec cat $timing]
