source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] metal_common.tcl]
source [file join [file dirname [info script]] unrouted.tcl]
source [file join [file dirname [info script]] spares.tcl]

# Scratch session from the DEF: the router moves other nets' wires, clock trunks and fixed or dont_touch wires
# included, so every net outside the change is held here as special wiring, which it routes around.
set work $::env(METAL_DIR)
read_lefs
read_def $work/patched.def
set block [ord::get_db_block]
set changed [read_names $work/nets.txt]
foreach name $changed {
    if {[$block findNet $name] eq "NULL"} {
        error "metal_route: no net $name in the patched DEF"
    }
}

# Wire type ROUTED, because the router stalls on FIXED wires. A via keeps its origin, found from its box. Wires on
# Metal4 and Metal5, where the long runs lie, are held one track wider on each side, so that no changed wire runs on
# the track next to them: on the first trial, 1.5 fF of coupling onto a weakly driven neighbour moved 338 setup
# endpoints by up to 18 ps. Widened on Metal3 as well, the router left shorts at the vias. The held wires are never
# written back, so the widening stays in this session.
set widened {Metal4 Metal5}
proc hold_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        lappend ::held_wires $swire
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                set layer [$shape getTechLayer]
                lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
                if {[$layer getName] in $::widened} {
                    set pitch [$layer getPitch]
                    if {$x1 - $x0 >= $y1 - $y0} {
                        lassign [list [expr {$y0 - $pitch}] [expr {$y1 + $pitch}]] y0 y1
                    } else {
                        lassign [list [expr {$x0 - $pitch}] [expr {$x1 + $pitch}]] x0 x1
                    }
                }
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

set held 0
set held_wires {}
set kept [dict create {*}[concat {*}[lmap name $changed {list $name 1}]]]
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $kept [$net getName]]} {
        hold_net $net
        incr held
    }
}
puts "metal_route: $held nets held as special wiring, [llength $changed] to route"

place_settings
set nets [lmap name $changed {$block findNet $name}]
set nets [lsearch -all -inline -not -exact [lmap net $nets {expr {[routable $net] ? $net : ""}}] ""]

# The release removes its obstructions over the spare pins at finish, so they are made again here over every group
# that the change leaves unused. A spare diode that the antenna repair joins loses its own before the next route.
source $::env(METAL_OBSTRUCTIONS)
puts "metal_route: [create_obstructions $spare_obstructions] obstructions over the pins of unused spare groups"
set obstruction_cells [dict create]
foreach box $spare_obstructions cell $spare_obstruction_cells {
    dict lappend obstruction_cells $cell $box
}
proc free_joined_diodes {} {
    global block obstruction_cells
    set placed [dict create]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict set placed $key $obstruction
    }
    dict for {cell boxes} $obstruction_cells {
        if {![string match spare_*_diode_* $cell] || [[[$block findInst $cell] findITerm A] getNet] eq "NULL"} {
            continue
        }
        foreach box $boxes {
            if {[dict exists $placed $box]} {
                odb::dbObstruction_destroy [dict get $placed $box]
            }
        }
        dict unset obstruction_cells $cell
    }
}

proc route_changed {round} {
    global work
    free_joined_diodes
    global_route -congestion_report_file $work/route_$round.congestion.rpt
    detailed_route -output_drc $work/route_$round.drc.rpt
}

# Antennas on the changed nets. A failing net gets the free diode of the nearest spare group, since no cell can be
# added, and the changed nets are routed again.
proc antenna_failures {nets} {
    set failing {}
    foreach net $nets {
        if {[check_antennas -net [$net getName]] > 0} {
            lappend failing $net
        }
    }
    return $failing
}

proc free_diode {net} {
    global block
    set point [inst_centre [[lindex [$net getITerms] 0] getInst]]
    set best ""
    foreach inst [$block getInsts] {
        if {![string match spare_*_diode_* [$inst getName]] || [[$inst findITerm A] getNet] ne "NULL"} {
            continue
        }
        set length [distance $point [inst_centre $inst]]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $inst]
        }
    }
    if {$best eq ""} {
        error "metal_route: no free spare diode left for [$net getName]"
    }
    return [lindex $best 1]
}

set diodes {}
route_changed 0
for {set round 1} {$round <= 3} {incr round} {
    set failing [antenna_failures $nets]
    if {[llength $failing] == 0} {
        break
    }
    foreach net $failing {
        set diode [free_diode $net]
        [$diode findITerm A] connect $net
        lappend diodes "[$diode getName] A [$net getName]"
        puts "metal_route: round $round, [$net getName] fails the antenna rule, [$diode getName] joins it"
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    route_changed $round
}
set failing [antenna_failures $nets]

set unrouted [lmap net $nets {expr {[$net getWire] eq "NULL" ? [$net getName] : ""}}]
set unrouted [lsearch -all -inline -not -exact $unrouted ""]
# The widened held wires overlap each other, so only violations that name a changed net count here. The final DEF
# is checked whole at sign-off.
drt::check_drc -output_file $work/route.check.rpt
set checked [open $work/route.check.rpt]
set violations 0
set entry ""
foreach line [concat [split [read $checked] \n] {{violation type: end}}] {
    if {[regexp {^\s*violation type:} $line]} {
        foreach source [regexp -all -inline {net:\S+} $entry] {
            if {[string range $source 4 end] in $changed} {
                incr violations
                break
            }
        }
        set entry ""
    }
    append entry $line \n
}
close $checked

# diodes joined by the router go into the change, so that the splice and the count of nets see them
set out [open $work/diodes.txt w]
puts -nonewline $out [join [lmap line $diodes {string cat $line \n}] ""]
close $out
set report [open $work/route.rpt w]
puts $report "nets held as special wiring: $held"
puts $report "changed nets routed: [expr {[llength $nets] - [llength $unrouted]}] of [llength $nets]"
puts $report "spare diodes joined: [llength $diodes]"
puts $report "antenna violations on the changed nets: [llength $failing]"
puts $report "router violations: $violations"
close $report
puts [exec cat $work/route.rpt]

# The held wires are dropped again before the DEF is written, since DEF cannot hold the patches among them as special
# wiring. Only the changed nets are taken from this DEF.
foreach swire $held_wires {
    odb::dbSWire_destroy $swire
}
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $work/routed.def

if {[llength $unrouted] > 0 || [llength $failing] > 0 || $violations > 0} {
    error "metal_route: [llength $unrouted] changed nets unrouted, [llength $failing] with antenna violations,\
        $violations router violations"
}
