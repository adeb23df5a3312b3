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
set banks {}
foreach inst [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist] {
    if {![string match *u_conn* [$inst getName]]} {
        lappend banks $inst
    }
}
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
            lappend groups [list channel $x $y {core core}]
        }
    }
}
if {[llength $groups] != 4 * [llength $::env(SPARE_CHANNEL_OFFSETS)]} {
    error "place: [llength $groups] channel spare groups, where 4 channels need [expr {4 * [llength $::env(SPARE_CHANNEL_OFFSETS)]}]"
}
set index 0
foreach group $groups {
    spare_insert $index {*}[lrange $group 1 3] FIRM $roots
    incr index
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# routability of the global placement, by the router's hook, which sets routable
set routability_report $build/6_global.congestion.rpt
source $::env(ROUTABILITY_HOOK)

# Core groups on a lattice turned 45 degrees, one point for every 2 r^2 of rows, then groups where registers are
# still out of reach. Points on a macro, in its halo or too near the core edge for a group are dropped.
set radius $::env(SPARE_RADIUS)
set registers [spare_registers $roots]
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
set lattice {}
set steps [expr {int(($right - $left + $top - $bottom) / $radius) + 2}]
for {set i -$steps} {$i <= $steps} {incr i} {
    for {set j -$steps} {$j <= $steps} {incr j} {
        set x [expr {$left + $radius / 2.0 + $radius * ($i + $j)}]
        set y [expr {$bottom + $radius / 2.0 + $radius * ($i - $j)}]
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
set points [lmap group $groups {lrange $group 1 2}]
foreach point $lattice {
    lappend groups [list lattice {*}$point {core core}]
}
foreach point [spare_cover [dict get $registers core] [concat $points $lattice] $bound] {
    lappend groups [list edge {*}$point {core core}]
}

# a group placed now within reach of a fabric register gets one flip-flop on the fabric clock, and fabric
# registers still out of reach get groups of their own
set mixed {}
for {set number 0} {$number < [llength $groups]} {incr number} {
    set point [lrange [lindex $groups $number] 1 2]
    if {[lindex $groups $number 0] ne "channel" && [llength [spare_uncovered [list $point] [dict get $registers fabric] $bound]] == 0} {
        lset groups $number 3 {core fabric}
        lappend mixed $point
    }
}
foreach point [spare_cover [dict get $registers fabric] $mixed $bound] {
    lappend groups [list fabric {*}$point {fabric fabric}]
}

foreach group [lrange $groups $index end] {
    spare_insert $index {*}[lrange $group 1 3] PLACED $roots
    incr index
}

set report [open $build/6_global.rpt w]
puts $report "routable: [expr {$routable ? "yes" : "no, see [file tail $routability_report]"}]"
set counts [dict create]
foreach group $groups {
    dict incr counts [lindex $group 0]
}
puts $report "spare groups: [llength $groups] ($counts), lattice radius $radius um, bound $bound um"
puts $report [format "  %-9s %-8s %9s %9s  %s" group kind x y clocks]
foreach group $groups number [lsearch -all $groups *] {
    lassign $group kind x y clocks
    puts $report [format "  %-9s %-8s %9.1f %9.1f  %s" spare_$number $kind $x $y $clocks]
}
close $report
puts [exec head -n 2 $build/6_global.rpt]

save_stage 6_global
