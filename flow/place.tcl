source [file join [file dirname [info script]] setup.tcl]

open_stage 5_pdn
place_settings

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# routability of the global placement, by the router's hook, which sets routable
set routability_report $build/6_global.congestion.rpt
source $::env(ROUTABILITY_HOOK)
set report [open $build/6_global.rpt w]
puts $report "routable: [expr {$routable ? "yes" : "no, see [file tail $routability_report]"}]"
close $report
puts [exec cat $build/6_global.rpt]

save_stage 6_global
