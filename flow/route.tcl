source [file join [file dirname [info script]] scenes.tcl]

read_db $build/10_grt.odb
read_scenes {slow fast}
propagate_clocks
place_settings

# fill cells go in before the wires, plain ones only, because decap cells break the Metal1 spacing rule
filler_placement $::env(FILL_CELLS)
global_connect

detailed_route -output_drc $build/11_route.drc.rpt

# the router's own checker, run afresh on the finished wires
drt::check_drc -output_file $build/11_route.check.rpt
set checked [open $build/11_route.check.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $checked]]
close $checked

set report_file $build/11_route.rpt
set report [open $report_file w]
puts $report "router violations: $violations"
puts $report "antenna violations: [check_antennas -report_file $build/11_route.antenna.rpt]"
close $report
report_wire_length -summary -detailed_route >> $report_file
puts [exec cat $report_file]

save_stage 11_route
if {$violations > 0} {
    error "route: $violations router violations left, see [file tail $build/11_route.drc.rpt]"
}
