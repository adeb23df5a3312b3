source [file join [file dirname [info script]] common.tcl]

read_db $::env(ECO_START)
read_scenes {slow fast}
propagate_clocks
place_settings
set block [ord::get_db_block]
set db [ord::get_db]
set start [cell_places]

# the netlist patch: new cells and nets, pins moved, dead cells removed; clocks, scan enables and scan inputs wait
# for placement
set added {}
set removed {}
set touched [dict create]
set clock_pins {}
set scan_flops {}
set scan_enables {}

proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

proc eco_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        fail "net $name exists"
    }
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_inst {name master_name} {
    global added
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no cell $master_name"
    }
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        fail "instance $name exists"
    }
    lappend added [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc eco_connect {inst_name pin net_name} {
    set iterm [pin_of $inst_name $pin]
    set net [find_net $net_name]
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc eco_disconnect {inst_name pin} {
    set iterm [pin_of $inst_name $pin]
    touch [$iterm getNet]
    $iterm disconnect
}

proc eco_remove {name} {
    global removed
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            touch $net
        }
    }
    lappend removed $name
    odb::dbInst_destroy $inst
}

proc eco_clock {inst_name pin leaves others} {
    global clock_pins
    lappend clock_pins [list $inst_name $pin $leaves $others]
}

proc eco_scan {inst_name} {
    global scan_flops scan_enables
    lappend scan_flops $inst_name
    lappend scan_enables [list $inst_name SCE]
}

proc eco_scan_enable {inst_name pin} {
    global scan_enables
    lappend scan_enables [list $inst_name $pin]
}

# routes are updated for every net that the edits touch
global_route -start_incremental
source $::env(ECO_PATCH)

# nets left without pins go
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr emptied
    }
}

set added_names [dict create]
foreach inst $added {
    dict set added_names [$inst getName] 1
}
set keep [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $added_names [$inst getName]]} {
        dict set keep [$inst getName] 1
    }
}

# where the placed cells of a net lie, one point a net; new cells count once they have a place
proc net_point {net inst placed} {
    set members {}
    foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
            continue
        }
        if {[dict exists $placed [$neighbour getName]]} {
            set spot [dict get $placed [$neighbour getName]]
            if {$spot ne ""} {
                lappend members $spot
            }
        } elseif {[$neighbour isPlaced] && ![string match sg13g2_IOPad* [[$neighbour getMaster] getName]]} {
            lappend members [location $neighbour]
        }
    }
    return [average $members]
}

proc data_point {inst placed} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SCD SCE RESET_B}} {
            continue
        }
        set point [net_point $net $inst $placed]
        if {$point ne ""} {
            lappend points $point
        }
    }
    return [average $points]
}

# how near a net comes to a point: its nearest pin
proc reach {net spot} {
    set best ""
    foreach iterm [$net getITerms] {
        set far [distance $spot [location [$iterm getInst]]]
        if {$best eq "" || $far < $best} {
            set best $far
        }
    }
    return $best
}

set placed [dict create]
foreach inst $added {
    dict set placed [$inst getName] {}
}

# a new register on an existing clock takes the nearest net of its own clock gates with room under the fanout limit
# of 8, a leaf that clocks registers before a net nearer the gate, and goes beside that net's registers
set leaf_preference [um 100]
set clock_report {}
foreach entry $clock_pins {
    lassign $entry inst_name pin leaves others
    set inst [find_inst $inst_name]
    set spot [data_point $inst $placed]
    set candidates {}
    foreach name $leaves {
        lappend candidates [list [find_net $name] 0]
    }
    foreach name $others {
        lappend candidates [list [find_net $name] $leaf_preference]
    }
    if {$spot eq ""} {
        set spot [average [lmap entry $candidates { location [[driver_of [lindex $entry 0]] getInst] }]]
    }
    set best NULL
    foreach entry $candidates {
        lassign $entry net penalty
        if {[signal_loads $net] >= 8} {
            continue
        }
        set far [expr {[reach $net $spot] + $penalty}]
        if {$best eq "NULL" || $far < $best_distance} {
            set best $net
            set best_distance $far
        }
    }
    if {$best eq "NULL"} {
        fail "no net of the clock of $inst_name has room"
    }
    [pin_of $inst_name $pin] connect $best
    touch $best
    set sinks {}
    foreach iterm [$best getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend sinks [list [distance $spot [location [$iterm getInst]]] [location [$iterm getInst]]]
        }
    }
    dict set placed $inst_name [lindex [lsort -integer -index 0 $sinks] 0 1]
    lappend clock_report [format "%-60s %-28s %8.1f um from its data" $inst_name [$best getName] [to_um $best_distance]]
}
set anchored [dict create]
foreach entry $clock_pins {
    dict set anchored [lindex $entry 0] 1
}

# the other new cells: the mean of their nets, each net one point, over a few rounds
for {set round 0} {$round < 12} {incr round} {
    foreach inst $added {
        if {[dict exists $anchored [$inst getName]]} {
            continue
        }
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [[$iterm getMTerm] getName] in {SCD SCE RESET_B}} {
                continue
            }
            set point [net_point $net $inst $placed]
            if {$point ne ""} {
                lappend points $point
            }
        }
        set point [average $points]
        if {$point ne ""} {
            dict set placed [$inst getName] $point
        }
    }
}
foreach inst $added {
    if {[dict get $placed [$inst getName]] eq ""} {
        fail "[$inst getName] joins no placed cell"
    }
}

# new cells are legalized in free sites, no cell of the start moves
set fillers [take_out_fillers]
foreach inst $added {
    set spot [dict get $placed [$inst getName]]
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $spot 0] - [$master getWidth] / 2}] [expr {[lindex $spot 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
legalize_around $keep
set worst 0
foreach inst $added {
    set worst [expr {max($worst, [distance [dict get $placed [$inst getName]] [location $inst]])}]
}

# scan enable: the nearest net of the scan_en tree with room
set scan_en_nets {}
foreach net [$block getNets] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            set loads 1
            break
        }
    }
    if {$loads} {
        lappend scan_en_nets $net
    }
}
foreach entry $scan_enables {
    lassign $entry inst_name pin
    set spot [location [find_inst $inst_name]]
    set best NULL
    foreach net $scan_en_nets {
        if {[signal_loads $net] >= 8} {
            continue
        }
        set far [reach $net $spot]
        if {$best eq "NULL" || $far < $best_distance} {
            set best $net
            set best_distance $far
        }
    }
    if {$best eq "NULL"} {
        fail "no scan_en net has room for $inst_name"
    }
    [pin_of $inst_name $pin] connect $best
    touch $best
}

# scan chains: each new flop goes between the nearest core flop and its successor on the chain
set domains [dict create]
proc domain_of {net} {
    global domains
    if {[dict exists $domains $net]} {
        return [dict get $domains $net]
    }
    set driver [driver_of $net]
    set domain unknown
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            set port [[[$inst findITerm pad] getNet] getName]
            set domain [expr {$port eq "core_clk" ? "core" : ($port eq "ing_clk" ? "fabric" : "unknown")}]
        } elseif {[string match sg13g2_mux2* $master]} {
            set domain fabric
        } elseif {[string match *gcp* $master]} {
            set domain [domain_of [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set domain [domain_of [[$inst findITerm A] getNet]]
        }
    }
    dict set domains $net $domain
    return $domain
}

set hosts {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [lsearch -exact $scan_flops [$inst getName]] >= 0} {
        continue
    }
    if {[domain_of [[$inst findITerm CLK] getNet]] ne "core"} {
        continue
    }
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
        continue
    }
    set next {}
    foreach iterm [$q getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend next $iterm
        }
    }
    if {[llength $next] != 1 || [domain_of [[[[lindex $next 0] getInst] findITerm CLK] getNet]] ne "core"} {
        continue
    }
    lappend hosts $inst
}
set used [dict create]
set scan_report {}
foreach name $scan_flops {
    set inst [find_inst $name]
    set spot [location $inst]
    set best NULL
    foreach host $hosts {
        if {[dict exists $used [$host getName]]} {
            continue
        }
        set far [distance $spot [location $host]]
        if {$best eq "NULL" || $far < $best_distance} {
            set best $host
            set best_distance $far
        }
    }
    if {$best eq "NULL"} {
        fail "no chain place for $name"
    }
    dict set used [$best getName] 1
    set q [[$best findITerm Q] getNet]
    foreach iterm [$q getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set successor $iterm
        }
    }
    set own_q [[$inst findITerm Q] getNet]
    $successor disconnect
    $successor connect $own_q
    [$inst findITerm SCD] connect $q
    touch $q
    touch $own_q
    lappend scan_report [format "%-60s after %s" $name [$best getName]]
}

# setup, slew, load and hold of the new logic on placement estimates; the start's cells are not touched. Slew, load
# and hold take the margins of the release's global route stage. The new counter's carry chain is the longest new
# path, and sign-off's maximum RC and derates read it about 0.4 ns worse than placement estimates do, so setup is
# repaired with a margin of its own.
set frozen_cells {}
foreach name [dict keys $keep] {
    if {[$block findInst $name] ne "NULL"} {
        lappend frozen_cells $name
    }
}
set_dont_touch [get_cells $frozen_cells]
set statuses [lock_cells $keep]
estimate_parasitics -placement
set repair_report [list [slack_table {patched, placement estimates}]]
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
repair_timing -setup -skip_last_gasp -skip_cell_moves -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
estimate_parasitics -placement
lappend repair_report [slack_table {after repair, placement estimates}]
unset_dont_touch [get_cells $frozen_cells]
unlock_cells $statuses

set repaired 0
foreach inst [$block getInsts] {
    if {![dict exists $keep [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
        incr repaired [expr {![dict exists $added_names [$inst getName]]}]
    }
}
legalize_around $keep

# every pin of a new cell is connected
foreach inst [$block getInsts] {
    if {[dict exists $keep [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# only the touched nets are routed again, with antenna diodes on their new routes as in the release's global route
set touched [nets_to_route $touched]
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental -congestion_report_file $eco/1_patch.congestion.rpt
set diodes_before [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] $::env(DIODE_CELL)]]
set statuses [lock_cells $keep]
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
unlock_cells $statuses
legalize_around $keep
set diodes [expr {[llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] $::env(DIODE_CELL)]] - $diodes_before}]
lassign [put_back_fillers $fillers EFCI_FILL_] kept dropped refilled
detailed_route -output_drc $eco/1_patch.drc.rpt
set violations [router_violations $eco/1_patch.check.rpt]
set antennas [check_antennas -report_file $eco/1_patch.antenna.rpt]

# what moved: no cell of the start may have
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
        lassign [dict get $start $name] master x y orient
        if {[list $x $y] ne [$inst getLocation]} {
            lappend moved $name
        }
    }
}

set report [open $eco/1_patch.rpt w]
puts $report "cells added: [llength $added], removed: [llength $removed], nets emptied and removed: $emptied"
puts $report "cells added by repair: $repaired, antenna diodes added: $diodes"
puts $report "cells of the start moved: [llength $moved] [lrange $moved 0 9]"
puts $report "nets touched: [dict size $touched], wires destroyed and routed again: $rerouted"
puts $report [format "new cells legalized at most %.1f um from their targets" [to_um $worst]]
puts $report "fill cells kept: $kept, given way: $dropped, added: $refilled"
puts $report "router violations: $violations, antenna violations: $antennas"
puts $report [join $repair_report \n]
puts $report "clock pins:"
puts $report [join $clock_report \n]
puts $report "scan chain places:"
puts $report [join $scan_report \n]
close $report
puts [exec cat $eco/1_patch.rpt]

write_db $eco/1_patch.odb
write_def $eco/1_patch.def
if {[llength $moved] > 0 || $violations > 0} {
    fail "[llength $moved] cells of the start moved, $violations router violations"
}
