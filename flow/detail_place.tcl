source [file join [file dirname [info script]] setup.tcl]

open_stage 7_stitch
place_settings
set block [ord::get_db_block]

detailed_placement
check_placement -verbose -report_file_name $build/8_place.placement.rpt

# the grid now reaches every placed cell
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/8_place.$net.rpt
}

# placement figures
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[string match CORE* [$master getType]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    } elseif {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set report [open $build/8_place.rpt w]
puts $report [format "standard cells %d, area %.0f um2" $cells $cell_area]
puts $report [format "macros area %.0f um2" $macro_area]
puts $report [format "utilization %.1f %% of the core" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $build/8_place.rpt]

save_stage 8_place
