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
set changed [read_names $work/change_nets.txt]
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
# The changed nets keep below Metal5, so that a change needs no Via4 or Metal5 mask.
set top_layer $::env(METAL_TOP_LAYER)
if {[[ord::get_db_tech] findLayer $top_layer] eq "NULL"} {
    error "metal_route: METAL_TOP_LAYER is '$top_layer', which is no layer"
}
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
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
        # one box can stand twice in a diode's list
        foreach box $boxes {
            if {[dict exists $placed $box]} {
                odb::dbObstruction_destroy [dict get $placed $box]
                dict unset placed $box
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

# A margin tightens the gate-only antenna ratios of the check, on every layer or on those that METAL_ANTENNA_LAYERS
# names, and for every changed net or those that METAL_ANTENNA_NETS names, so that the diode path can be tried on a
# change that meets the kit's rules. The router keeps the kit's ratios, because it routes around tighter ones by
# itself. The ratios with diffusion are kept, so that a joined diode cures a net as it would at the kit's limits.
set margin [expr {[info exists ::env(METAL_ANTENNA_MARGIN)] ? $::env(METAL_ANTENNA_MARGIN) : 0}]
if {![string is double -strict $margin] || $margin < 0 || $margin >= 100} {
    error "metal_route: METAL_ANTENNA_MARGIN is '$margin', not a percent from 0 to under 100"
}
set margin_layers [expr {[info exists ::env(METAL_ANTENNA_LAYERS)] ? $::env(METAL_ANTENNA_LAYERS) : ""}]
foreach name $margin_layers {
    if {[[ord::get_db_tech] findLayer $name] eq "NULL"} {
        error "metal_route: METAL_ANTENNA_LAYERS names $name, which is no layer"
    }
}
# the route runs in stages, so the names are checked against the whole change's nets when the stage is given them
set margin_nets [expr {[info exists ::env(METAL_ANTENNA_NETS)] ? $::env(METAL_ANTENNA_NETS) : ""}]
set change_nets $changed
if {[info exists ::env(METAL_CHANGE_NETS)]} {
    set change_nets [read_names $::env(METAL_CHANGE_NETS)]
}
foreach name $margin_nets {
    if {$name ni $change_nets} {
        error "metal_route: METAL_ANTENNA_NETS names $name, which the change does not reroute"
    }
}
set antenna_rules {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule] && ($margin_layers eq "" || [$layer getName] in $margin_layers)} {
        set rule [$layer getDefaultAntennaRule]
        lappend antenna_rules [list $rule [$rule getPAR] [$rule getCAR]]
    }
}
if {$margin > 0} {
    puts "metal_route: the antenna check takes the gate-only ratios $margin% below the kit's\
        on [expr {$margin_layers eq "" ? "every layer" : $margin_layers}]\
        for [expr {$margin_nets eq "" ? "every changed net" : $margin_nets}]"
}

proc check_ratios {scale} {
    foreach entry $::antenna_rules {
        lassign $entry rule partial cumulative
        $rule setPAR [expr {$partial * $scale}]
        $rule setCAR [expr {$cumulative * $scale}]
    }
}

# failing nets, each with the gate input that exceeds its limit the most
proc antenna_failures {nets round} {
    global work block
    set failing {}
    set report [open $work/antenna_$round.rpt w]
    foreach net $nets {
        if {$::margin_nets eq "" || [$net getName] in $::margin_nets} {
            check_ratios [expr {1 - $::margin / 100.0}]
        } else {
            check_ratios 1
        }
        set count [check_antennas -verbose -net [$net getName] -report_file $work/antenna_net.rpt]
        set file [open $work/antenna_net.rpt]
        set text [read $file]
        close $file
        puts -nonewline $report $text
        if {$count == 0} {
            continue
        }
        set pin [worst_pin $text]
        if {$pin eq ""} {
            error "metal_route: check_antennas counts $count violations on [$net getName], but its report names no\
                violated pin"
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$slash < 0 || $inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
            error "metal_route: the antenna report of [$net getName] names $pin, which is no pin of the block"
        }
        lappend failing [list $net $pin $inst]
    }
    check_ratios 1
    close $report
    file delete $work/antenna_net.rpt
    return $failing
}

proc worst_pin {text} {
    set pin ""
    set ratio 0
    set worst ""
    set excess 0
    foreach line [split $text \n] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s*(Partial|Cumulative)[a-z ]* ratio:\s+([0-9.]+)} $line -> kind ratio]} {
            continue
        }
        if {[regexp {^\s*Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> limit]} {
            set over [expr {$limit > 0 ? $ratio / $limit : 1e9}]
            if {$worst eq "" || $over > $excess} {
                set worst $pin
                set excess $over
            }
        }
    }
    return $worst
}

# Spare diodes by group. A group whose tie nets the change reroutes anyway gives its diode when one lies within
# METAL_DIODE_REACH of the failing input. Otherwise the nearest diode of any group is taken, and that group's four
# tie nets are rerouted as well, since diode_0 sits beside tie_high0 and its held tie wiring would pass within the
# spacing of the new connection. A diode helps only on the failing input's own wiring below the failing layer, which
# is often short, so one that lies far from the input seldom cures it.
set reach [expr {[info exists ::env(METAL_DIODE_REACH)] ? $::env(METAL_DIODE_REACH) : 50}]
if {![string is double -strict $reach] || $reach < 0} {
    error "metal_route: METAL_DIODE_REACH is '$reach', not a distance in um"
}
set spare_diodes {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_diode_\d$} [$inst getName] -> group]} {
        lappend spare_diodes [list $inst $group]
    }
}
set rerouted_groups {}
foreach name $changed {
    if {[regexp {^spare_(\d+)_(low|high)[01]$} $name -> group]} {
        dict set rerouted_groups $group 1
    }
}

proc free_diode {point} {
    global spare_diodes rerouted_groups reach
    set near ""
    set any ""
    foreach entry $spare_diodes {
        lassign $entry inst group
        if {[[$inst findITerm A] getNet] ne "NULL"} {
            continue
        }
        set length [distance $point [inst_centre $inst]]
        if {$any eq "" || $length < [lindex $any 0]} {
            set any [list $length $inst $group]
        }
        if {[dict exists $rerouted_groups $group] && $length <= $reach
            && ($near eq "" || $length < [lindex $near 0])} {
            set near [list $length $inst $group]
        }
    }
    return [expr {$near ne "" ? $near : $any}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the new group's tie nets lose their held wiring and are routed with the change
proc reroute_ties {group} {
    global block nets changed held held_wires
    set names {}
    foreach tie {low0 low1 high0 high1} {
        set net [$block findNet spare_${group}_$tie]
        if {$net eq "NULL"} {
            continue
        }
        foreach swire [$net getSWires] {
            set held_wires [lsearch -all -inline -not -exact $held_wires $swire]
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        incr held -1
        lappend nets $net
        lappend changed [$net getName]
        lappend names [$net getName]
    }
    return $names
}

set diodes {}
set added_ties {}
route_changed 0
set round 1
set failing [antenna_failures $nets $round]
while {[llength $failing] > 0 && $round <= 3} {
    foreach failure $failing {
        lassign $failure net pin inst
        set point [inst_centre $inst]
        set choice [free_diode $point]
        if {$choice eq ""} {
            error "metal_route: no free spare diode left for [$net getName]"
        }
        lassign $choice length diode group
        [$diode findITerm A] connect $net
        set driver [driver_of $net]
        set from_driver [expr {$driver eq "" ? "no driver cell" :
            [format "%.1f um from the driver" [distance [inst_centre $driver] [inst_centre $diode]]]}]
        set ties "its tie nets rerouted with the change"
        if {![dict exists $rerouted_groups $group]} {
            dict set rerouted_groups $group 1
            set names [reroute_ties $group]
            lappend added_ties {*}$names
            set ties "its [llength $names] tie nets added to the rerouted nets"
        }
        lappend diodes [list [$net getName] $pin [$diode getName] \
            [format "%.1f um from that input and %s, %s" $length $from_driver $ties]]
        puts "metal_route: round $round, [$net getName] fails the antenna rule at $pin, [$diode getName] joins it\
            ([lindex $diodes end 3])"
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    route_changed $round
    incr round
    set failing [antenna_failures $nets $round]
}
set failing [lmap failure $failing {[lindex $failure 0] getName}]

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

# Diodes go into a change list of their own, and the nets rerouted into nets.txt, so that the splice takes the
# new groups' tie nets and the goal of rerouted nets is the count of that file.
set out [open $work/diodes.txt w]
foreach entry $diodes {
    lassign $entry net_name pin diode note
    puts $out "# $net_name fails at $pin, $note"
    puts $out "diode $diode A $net_name"
}
close $out
set out [open $work/nets.txt w]
puts $out [join [lsort -unique $changed] \n]
close $out
set report [open $work/route.rpt w]
puts $report "nets held as special wiring: $held"
puts $report "changed nets routed: [expr {[llength $nets] - [llength $unrouted]}] of [llength $nets]"
puts $report "spare diodes joined: [llength $diodes]"
puts $report "tie nets added for diode groups: [llength $added_ties]"
puts $report "nets rerouted: [llength [lsort -unique $changed]]"
puts $report "antenna rounds with diodes: [expr {$round - 1}] of 3"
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

if {[llength $failing] > 0} {
    error "metal_route: [llength $failing] changed nets still break the antenna rules after three rounds of spare\
        diodes: [join $failing]"
}
if {[llength $unrouted] > 0 || $violations > 0} {
    error "metal_route: [llength $unrouted] changed nets unrouted, $violations router violations"
}
