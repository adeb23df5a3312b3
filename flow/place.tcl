source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spares.tcl]

open_stage 5_pdn
place_settings
set block [ord::get_db_block]
set core [$block getCoreArea]
set roots [spare_clock_nets]
set bound $::env(SPARE_BOUND)
set groups {}

# Spare groups in each SRAM channel, fixed before placement, because the bank registers at a channel's core-edge
# end lie about 211 um from any row outside it. Offsets count from the core edge and keep clear of the banks'
# address and control pins.
set banks [macros_of RM_IHPSG13_1P_1024x64_c2_bm_bist]
foreach upper $banks {
    foreach lower $banks {
        set upper_box [$upper getBBox]
        set lower_box [$lower getBBox]
        set gap [to_um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
        if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX" || [$upper_box xMin] != [$lower_box xMin]
            || $gap <= 0 || $gap > 150} {
            continue
        }
        set y [to_um [expr {([$upper_box yMin] + [$lower_box yMax]) / 2}]]
        foreach offset $::env(SPARE_CHANNEL_OFFSETS) {
            if {[$upper_box xMin] == [$core xMin]} {
                set x [expr {[to_um [$core xMin]] + $offset}]
            } else {
                set x [expr {[to_um [$core xMax]] - $offset}]
            }
            lappend groups [list channel $x $y]
        }
    }
}
if {[llength $groups] != 4 * [llength $::env(SPARE_CHANNEL_OFFSETS)]} {
    error "place: [llength $groups] channel spare groups, where 4 channels need [expr {4 * [llength $::env(SPARE_CHANNEL_OFFSETS)]}]"
}
set index 0
foreach group $groups {
    spare_insert $index {*}[lrange $group 1 2] FIRM
    incr index
}

# The request registers of ing_proc and the return registers of egr_sched and mgmt sit in a region at the band's
# middle, where every bank's farthest pin is about as far from them, so that the taller band's far channel costs no
# bank its request or return stage.
set return_cells {}
set return_area 0.0
foreach inst [$block getInsts] {
    foreach pattern $::env(SPINE_REGISTERS) {
        if {[string match $pattern [$inst getName]]} {
            lappend return_cells $inst
            set master [$inst getMaster]
            set return_area [expr {$return_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
            break
        }
    }
}
if {[llength $return_cells] == 0} {
    error "place: no register matches SPINE_REGISTERS"
}
set band_bottom inf
set band_top -inf
foreach bank $banks {
    set box [$bank getBBox]
    set band_bottom [expr {min($band_bottom, [to_um [$box yMin]])}]
    set band_top [expr {max($band_top, [to_um [$box yMax]])}]
}
set return_x [expr {([to_um [$core xMin]] + [to_um [$core xMax]]) / 2}]
set return_y [expr {($band_bottom + $band_top) / 2}]
set return_half [expr {sqrt($return_area / $::env(SPINE_DENSITY)) / 2}]
set region [odb::dbRegion_create $block spine_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [um [expr {$return_x - $return_half}]] [um [expr {$return_y - $return_half}]] \
    [um [expr {$return_x + $return_half}]] [um [expr {$return_y + $return_half}]]
set group [odb::dbGroup_create $region spine_registers]
foreach inst $return_cells {
    $group addInst $inst
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# routability of the global placement, by the router's hook, which sets routable
set routability_report $build/6_global.congestion.rpt
source $::env(ROUTABILITY_HOOK)

# Core groups on a lattice turned 45 degrees, one point for every 2 r^2 of rows, then groups where registers are
# still out of reach. Points on a macro, in its halo or too near the core edge for a group are dropped.
set radius $::env(SPARE_RADIUS)
set registers [concat {*}[dict values [spare_registers $roots]]]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend macros [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
}
set left [to_um [$core xMin]]
set bottom [to_um [$core yMin]]
set right [to_um [$core xMax]]
set top [to_um [$core yMax]]
set clearance [expr {$::env(HALO) + 20}]

# lattice points clear of the macros and the core edge, from an origin shifted by dx and dy
proc spare_lattice {dx dy} {
    global left bottom right top radius macros clearance
    set lattice {}
    set steps [expr {int(($right - $left + $top - $bottom) / $radius) + 2}]
    for {set i -$steps} {$i <= $steps} {incr i} {
        for {set j -$steps} {$j <= $steps} {incr j} {
            set x [expr {$left + $radius / 2.0 + $dx + $radius * ($i + $j)}]
            set y [expr {$bottom + $radius / 2.0 + $dy + $radius * ($i - $j)}]
            if {$x < $left + 20 || $x > $right - 20 || $y < $bottom + 10 || $y > $top - 10} {
                continue
            }
            set free 1
            foreach box $macros {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
                    set free 0
                }
            }
            if {$free} {
                lappend lattice [list $x $y]
            }
        }
    }
    return $lattice
}

# The lattice repeats every 2r along x and r along y. Of nine origins spread over that cell, the one that needs the
# fewest groups, lattice and edge groups together, is taken.
set points [lmap group $groups {lrange $group 1 2}]
set best {}
set tried {}
foreach dx {0 1 2} {
    foreach dy {0 1 2} {
        set lattice [spare_lattice [expr {2.0 * $radius * $dx / 3}] [expr {$radius * $dy / 3.0}]]
        set edge [spare_cover $registers [concat $points $lattice] $bound]
        set count [expr {[llength $lattice] + [llength $edge]}]
        lappend tried [format "(%.0f, %.0f) %d+%d" [expr {2.0 * $radius * $dx / 3}] [expr {$radius * $dy / 3.0}] \
            [llength $lattice] [llength $edge]]
        if {$best eq "" || $count < [lindex $best 0]} {
            set best [list $count $lattice $edge]
        }
    }
}
lassign $best count lattice edge
foreach point $lattice {
    lappend groups [list lattice {*}$point]
}
foreach point $edge {
    lappend groups [list edge {*}$point]
}

foreach group [lrange $groups $index end] {
    spare_insert $index {*}[lrange $group 1 2] PLACED
    incr index
}

set report [open $build/6_global.rpt w]
puts $report "routable: [expr {$routable ? "yes" : "no, see [file tail $routability_report]"}]"
set counts [dict create]
foreach group $groups {
    dict incr counts [lindex $group 0]
}
puts $report [format "spine registers: %d cells, %.0f um2, in a region of %.1f um square centred at (%.1f, %.1f)" \
    [llength $return_cells] $return_area [expr {2 * $return_half}] $return_x $return_y]
puts $report "spare groups: [llength $groups] ($counts), lattice radius $radius um, bound $bound um"
puts $report "lattice origins tried (shift in um, lattice and edge groups): [join $tried {, }]"
puts $report [format "  %-9s %-8s %9s %9s" group kind x y]
foreach group $groups number [lsearch -all $groups *] {
    lassign $group kind x y
    puts $report [format "  %-9s %-8s %9.1f %9.1f" spare_$number $kind $x $y]
}
close $report
puts [exec head -n 2 $build/6_global.rpt]

save_stage 6_global
