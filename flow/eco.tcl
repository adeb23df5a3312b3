source [file join [file dirname [info script]] scenes.tcl]

read_db $build/11_route.odb
read_scenes {slow fast}
propagate_clocks
place_settings
set block [ord::get_db_block]

# slew, load and hold on the extracted wires: sign-off's maximum RC at slow reads about a tenth above this
# extraction, and its hold checks take 5% OCV
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/11_eco.before.spef
read_spef $build/11_eco.before.spef

set margin $::env(ECO_ELECTRICAL_MARGIN)
set report_file $build/11_eco.rpt
set report [open $report_file w]
puts $report "slew and load margin: $margin %, hold margin: $::env(ECO_HOLD_MARGIN) ns"
puts $report "[slack_table {routed, extracted}]"

# the cells as routed, so that only nets whose pins changed are routed again
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

report_check_types -max_slew -max_capacitance -violators > $build/11_eco.electrical_before.rpt
global_route -start_incremental
repair_design -slew_margin $margin -cap_margin $margin -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend changed $inst
    }
}
puts $report "cells added or resized by repair: [llength $changed]"

if {[llength $changed] > 0} {
    # the new cells take the place of fill cells, then only the touched nets are routed again
    remove_fillers
    detailed_placement
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] ||
            [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
                lappend moved $inst
            }
        }
    }
    set nets {}
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts $report "cells placed again: [llength $moved], nets routed again: [llength $nets]"
    filler_placement $::env(FILL_CELLS)
    global_route -end_incremental -congestion_report_file $build/11_eco.congestion.rpt
    global_connect
    detailed_route -output_drc $build/11_eco.drc.rpt
} else {
    global_route -end_incremental
}

# slack on the wires as they now are
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/11_eco.after.spef
read_spef $build/11_eco.after.spef
puts $report "[slack_table {after the ECO, extracted}]"

# the router's own checker and antennas on the result, whether or not anything changed
drt::check_drc -output_file $build/11_eco.check.rpt
set checked [open $build/11_eco.check.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $checked]]
close $checked
puts $report "router violations: $violations"
puts $report "antenna violations: [check_antennas -report_file $build/11_eco.antenna.rpt]"
close $report
puts [exec cat $report_file]

save_stage 11_eco
if {$violations > 0} {
    error "eco: $violations router violations left, see [file tail $build/11_eco.check.rpt]"
}
