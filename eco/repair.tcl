source [file join [file dirname [info script]] common.tcl]

read_db $eco/1_patch.odb
read_scenes {slow fast}
propagate_clocks
place_settings
set block [ord::get_db_block]

# slew, load and hold on the extracted wires, with the margins of the release's routing ECO stage
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco/2_repair.before.spef
read_spef $eco/2_repair.before.spef
set report [open $eco/2_repair.rpt w]
puts $report "slew and load margin: $::env(ECO_ELECTRICAL_MARGIN) %, hold margin: $::env(ECO_HOLD_MARGIN) ns"
puts $report [slack_table {patched and routed, extracted}]

set before [cell_places]
global_route -start_incremental
repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# cells added or resized by the repair; the others stay where they are
set keep [dict create]
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        dict set keep $name 1
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
puts $report "cells added or resized by repair: $changed"

if {$changed > 0} {
    set fillers [take_out_fillers]
    legalize_around $keep
}
set touched [nets_to_route $touched]
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts $report "nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $eco/2_repair.congestion.rpt
if {$changed > 0} {
    lassign [put_back_fillers $fillers EFCI_REPAIR_FILL_] kept dropped refilled
    puts $report "fill cells kept: $kept, given way: $dropped, added: $refilled"
}
if {$rerouted > 0} {
    detailed_route -output_drc $eco/2_repair.drc.rpt
}

# slack on the wires as they now are, and the router's checker and antennas
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco/2_repair.after.spef
read_spef $eco/2_repair.after.spef
puts $report [slack_table {after the repair, extracted}]
set violations [router_violations $eco/2_repair.check.rpt]
puts $report "router violations: $violations"
puts $report "antenna violations: [check_antennas -report_file $eco/2_repair.antenna.rpt]"
close $report
puts [exec cat $eco/2_repair.rpt]

write_db $eco/11_eco.odb
write_def $eco/11_eco.def
if {$violations > 0} {
    fail "$violations router violations left, see [file tail $eco/2_repair.check.rpt]"
}
