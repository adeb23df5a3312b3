source [file join [file dirname [info script]] scenes.tcl]

read_db $build/9_cts.odb
read_scenes {slow fast}
propagate_clocks
place_settings
set block [ord::get_db_block]

# the run stops here on overflow, before any detailed routing
global_route -congestion_report_file $build/10_grt.congestion.rpt
estimate_parasitics -global_routing
set routed [slack_table {at global route}]

# repair on the global routes, which read longer than the placement's estimates
global_route -start_incremental
repair_timing -setup -skip_last_gasp
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set hold_cells [expr {[llength [$block getInsts]] - $before}]

# Slew and load are repaired with a margin for two steps: the routed wires extract about a tenth above the global
# routes' estimate, and sign-off's maximum RC at slow reads about a tenth above the flow's extraction. A long
# detoured net missed the slew limit at sign-off by 1 ps with a 15% margin (run 7b).
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $build/10_grt.congestion.rpt

# antenna diodes on the global routes, with room below the ratio for what detailed routing adds
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
set diodes 0
foreach inst [$block getInsts] {
    incr diodes [expr {[[$inst getMaster] getName] eq $::env(DIODE_CELL)}]
}
set antennas [check_antennas -report_file $build/10_grt.antenna.rpt]
estimate_parasitics -global_routing

set report_file $build/10_grt.rpt
set report [open $report_file w]
puts $report "antenna diodes: $diodes"
puts $report "antenna violations left for detailed routing: $antennas"
puts $report "\n$routed"
puts $report "\n[slack_table {after repair}]"
puts $report "\nhold cells inserted: $hold_cells"
close $report
report_wire_length -summary -global_route >> $report_file
puts [exec cat $report_file]

save_stage 10_grt
