source [file join [file dirname [info script]] setup.tcl]

open_stage 4_scan

# no rows under the macros and their halos
cut_rows -halo_width_x $::env(HALO) -halo_width_y $::env(HALO)
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: ring in the 45 um between pads and core, fed by the supply pads, straps over the core, rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 12.0 -spacings 4.0 -core_offsets 6.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# TopMetal1 straps stay narrow because their via stacks down to the rails shut in the pins of the cells below
# (6 um straps left 3,000 pins without router access)
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# each SRAM has its supplies on upright Metal4 stripes (VDD! up to 38.8 um, VDDARRAY! from 45.5 um, VSS! full
# height), so Metal5 straps cross the whole macro at a pitch that lands VDD straps on both parts. They are kept
# sparse, as Metal5 is the only signal layer over the macros.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo 10.0 -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 36.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $build/5_pdn.vias.rpt

# own straps from each core supply pad to its ring. The grid generator joins only the west and east rings, and there
# to the pad ring's rails beside the pads, not to the supply pads' own pins. VDD leaves on the pad's TopMetal2 pin,
# as its TopMetal1 rail lies behind the VSS rail; VSS leaves on its TopMetal1 rail, which is nearest the core.
proc ring_side {block net side} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
                continue
            }
            set wide [expr {[$box dx] > [$box dy]}]
            if {$wide != ($side in {north south})} {
                continue
            }
            set key [expr {$wide ? [$box yMin] : [$box xMin]}]
            if {![info exists best] || ($side in {south west} ? $key < $best_key : $key > $best_key)} {
                set best $box
                set best_key $key
            }
        }
    }
    return $best
}

# Wide lines side by side for more than 45 um need 6 um between them, shorter runs the plain spacing. Only vias
# with a metal on the strap's layer count, so that the rails' via stacks below it do not shut a strap out.
proc clear_of {block layer upright x1 y1 x2 y2} {
    set um [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && ([[$box getTechLayer] getName] ne $layer || [$box getWireShapeType] eq "RING")} {
                    continue
                }
                if {[$box isVia] && $layer ni [via_layers $box]} {
                    continue
                }
                if {$upright} {
                    set run [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
                } else {
                    set run [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
                }
                set space [expr {($run > 45 * $um ? 6.0 : 2.5) * $um}]
                set space_x [expr {$upright ? $space : 0}]
                set space_y [expr {$upright ? 0 : $space}]
                if {[$box xMin] < $x2 + $space_x && [$box xMax] > $x1 - $space_x &&
                    [$box yMin] < $y2 + $space_y && [$box yMax] > $y1 - $space_y} {
                    return 0
                }
            }
        }
    }
    return 1
}

# the two metal layers of a via shape
proc via_layers {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
}

proc box_via {block swire name x1 y1 x2 y2} {
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        error "pdn: via $name not found for a pad strap"
    }
    odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
}

set block [ord::get_db_block]
set strap_report {}
set um [[ord::get_db_tech] getDbUnitsPerMicron]
foreach pad {pad_vdd_west pad_vdd_north pad_vdd_east pad_vdd_south pad_vss_west pad_vss_north pad_vss_east pad_vss_south} {
    regexp {pad_(vdd|vss)_(\w+)} $pad -> kind side
    set net [string toupper $kind]
    set inst [$block findInst $pad]
    set upright [expr {$side in {north south}}]
    set toward [expr {$side in {south west} ? 1 : -1}]

    # the pin in the pad's own frame, then on the die
    if {$net eq "VDD"} {
        set layer TopMetal2
        set pin [odb::Rect 7500 141500 72500 156500]
    } else {
        set layer [expr {$upright ? "TopMetal1" : "TopMetal2"}]
        set pin [odb::Rect 0 160000 80000 178000]
    }
    [$inst getTransform] apply $pin
    set ring [ring_side $block $net $side]
    set width [expr {round(($upright ? 12.0 : 13.33) * $um)}]

    # along the strap: from the pin's outer edge to the ring's inner edge
    if {$upright} {
        set from [expr {$toward > 0 ? [$pin yMin] : [$ring yMin]}]
        set to [expr {$toward > 0 ? [$ring yMax] : [$pin yMax]}]
        set low [$pin xMin]
        set high [$pin xMax]
    } else {
        set from [expr {$toward > 0 ? [$pin xMin] : [$ring xMin]}]
        set to [expr {$toward > 0 ? [$ring xMax] : [$pin xMax]}]
        set low [$pin yMin]
        set high [$pin yMax]
    }

    # Up to three straps across the pin, clear of the grid's wires and vias, 2 um inside the pad's edges and 8 um
    # apart, from where three would stand centred on it. On the TopMetal1 rail of the north and south VSS pads one
    # strap stands alone: a second one left a TopMetal1 spacing marker in the router's check of the derivative, once
    # 41.5 um and once 61.5 um into the pad.
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set placed {}
    set low [expr {$low + 2 * $um}]
    set high [expr {$high - 2 * $um}]
    set group [expr {3 * $width + 2 * 8 * $um}]
    set start [expr {max($low, ($low + $high - $group) / 2)}]
    set step [expr {$um / 2}]
    set most [expr {$layer eq "TopMetal1" ? 1 : 3}]
    while {[llength $placed] < $most && $start + $width <= $high} {
        set end [expr {$start + $width}]
        set box [expr {$upright ? [list $start $from $end $to] : [list $from $start $to $end]}]
        if {![clear_of $block $layer $upright {*}$box]} {
            incr start $step
            continue
        }
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] {*}$box STRIPE
        lassign $box x1 y1 x2 y2

        # vias onto the ring where it is on the other top layer, and onto a TopMetal1 rail under a TopMetal2 strap
        if {$upright && $net eq "VSS"} {
            box_via $block $swire via6_7_12000_12000_6_6_1960_1960 $x1 [$ring yMin] $x2 [$ring yMax]
        }
        if {!$upright} {
            box_via $block $swire via6_7_12000_13330_6_6_1960_1960 [$ring xMin] $y1 [$ring xMax] $y2
            if {$net eq "VSS"} {
                box_via $block $swire via6_7_18000_13330_6_9_1960_1960 [$pin xMin] $y1 [$pin xMax] $y2
            }
        }

        # feed point for the drop analysis: the middle of the strap's part over the pin
        set across [expr {($start + $end) / 2.0 / $um}]
        set depth [expr {(([$pin xMin] + [$pin xMax]) * !$upright + ([$pin yMin] + [$pin yMax]) * $upright) / 2.0 / $um}]
        lappend placed [format {["%s", %.3f, %.3f]} $layer {*}[expr {$upright ? [list $across $depth] : [list $depth $across]}]]
        set start [expr {$end + 8 * $um}]
    }
    # where the grid generator's own join already runs from the pin to the ring, it serves as the pad's strap
    set joined 0
    if {[llength $placed] == 0} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                if {$upright} {
                    set along [expr {[$box yMin] <= $from && [$box yMax] >= $to}]
                    set across [list [$box xMin] [$box xMax]]
                } else {
                    set along [expr {[$box xMin] <= $from && [$box xMax] >= $to}]
                    set across [list [$box yMin] [$box yMax]]
                }
                lassign $across start end
                if {$along && $start >= $low && $end <= $high} {
                    set middle [expr {($start + $end) / 2.0 / $um}]
                    set depth [expr {(([$pin xMin] + [$pin xMax]) * !$upright + ([$pin yMin] + [$pin yMax]) * $upright) / 2.0 / $um}]
                    lappend placed [format {["%s", %.3f, %.3f]} $layer {*}[expr {$upright ? [list $middle $depth] : [list $depth $middle]}]]
                    set joined 1
                }
            }
        }
    }
    if {[llength $placed] == 0} {
        error "pdn: no room for a strap from $pad to the $net ring"
    }
    lappend strap_report [format "%-14s %s %s, feed points %s" $pad $layer \
        [expr {$joined ? "the grid's own join" : "[llength $placed] straps"}] [join $placed ", "]]
}

# the core grid from the pads to the rails, and the pad ring's own supplies, which abutment joins
set report [open $build/5_pdn.rpt w]
foreach net {VDD VSS IOVDD IOVSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $build/5_pdn.$net.rpt} result]} {
        puts $report "$net: failed, $result"
        close $report
        error "pdn: $net fails check_power_grid"
    }
    puts $report "$net: connected"
}
puts $report [join $strap_report \n]
close $report
puts [exec cat $build/5_pdn.rpt]

save_stage 5_pdn
