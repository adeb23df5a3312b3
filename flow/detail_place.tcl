source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spares.tcl]

open_stage 7_stitch
place_settings
set block [ord::get_db_block]

# Electrical repair (slew, capacitance, fanout) on the global placement, before legalization: without it the placed
# timing reads weak cells that drive long wires, which the clock tree stage's first repair sizes in any case, and the
# worst paths then move between placements with no change in their logic.
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence size -skip_last_gasp

detailed_placement

# Legalization moves a few registers by up to about 240 um, from crowded rows at the pads, so a register may leave
# the reach of every spare flip-flop that placement gave it. Such registers get groups of their own. Legalizing a new
# group can push it out of the dense spine region by up to about 100 um, so the reach is taken again after each pass.
proc spare_flop_points {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_\d+_flop_\d$} [$inst getName]]} {
            set box [$inst getBBox]
            lappend flops [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    return $flops
}

set groups 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_tie_low0$} [$inst getName]]} {
        incr groups
    }
}
set added {}
for {set pass 1} {1} {incr pass} {
    set registers [concat {*}[dict values [spare_registers [spare_clock_nets]]]]
    set points [spare_cover $registers [spare_flop_points $block] $::env(SPARE_BOUND)]
    if {[llength $points] == 0} {
        break
    }
    if {$pass > 4} {
        error "detail_place: after 4 passes [llength $points] more spare groups are needed for registers out of reach"
    }
    foreach point $points {
        spare_insert $groups {*}$point PLACED
        incr groups
    }
    lappend added {*}$points
    detailed_placement
}
check_placement -verbose -report_file_name $build/8_place.placement.rpt

# spare cells stay where they now are, under the obstructions that global routing puts over their pins
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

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
puts $report "spare groups added after legalization: [llength $added] in [expr {$pass - 1}] passes\
    ([join $added {, }]), $groups in all"
close $report
puts [exec cat $build/8_place.rpt]

save_stage 8_place
