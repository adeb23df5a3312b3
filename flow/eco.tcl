source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] unrouted.tcl]
source [file join [file dirname [info script]] clock_paths.tcl]
source [file join [file dirname [info script]] spares.tcl]

# master, place and signal nets of a cell
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
}

# cells changed since the record, fill left out
proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set state [cell_state $inst]
        if {![dict exists $before $name]} {
            dict set changed $name [list {} $state]
        } else {
            if {[dict get $before $name] ne $state} {
                dict set changed $name [list [dict get $before $name] $state]
            }
            dict unset before $name
        }
    }
    dict for {name state} $before {
        dict set changed $name [list $state {}]
    }
    return [dict filter $changed script {name states} {
        expr {[lindex $states 0 0] ni $::env(FILL_CELLS) && [lindex $states 1 0] ni $::env(FILL_CELLS)}
    }]
}

read_db $build/11_route.odb
read_scenes {slow fast}
propagate_clocks
place_settings
set block [ord::get_db_block]

# The kit's extraction rules are nominal only, and sign-off takes the wire capacitance times 1.12 at slow and 0.88
# at fast. Each corner's scenes read the extracted wires so scaled, written as the SPEF's capacitance unit. On
# nominal wires a return path read +0.33 ns here and -0.13 ns at sign-off, through weak cells on long wires (run 21).
proc read_corner_wires {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::build/$name.spef
    set file [open $::build/$name.spef]
    set text [read $file]
    close $file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled $text
        if {[regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled] != 1} {
            error "eco: $name.spef has no line '*C_UNIT 1 PF'"
        }
        set file [open $::build/${name}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        foreach mode {func shift} {
            read_spef -corner ${mode}_$corner $::build/${name}_$corner.spef
        }
    }
}

# setup, slew, load and hold on the extracted wires
read_corner_wires 11_eco.before

set margin $::env(ECO_ELECTRICAL_MARGIN)
set report_file $build/11_eco.rpt
set report [open $report_file w]
puts $report "slew and load margin: $margin %, setup margin: $::env(ECO_SETUP_MARGIN) ns, hold margin: $::env(ECO_HOLD_MARGIN) ns"
puts $report "[slack_table {routed, extracted}]"

# cells and wired nets as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}
set wired {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        lappend wired [$net getName]
    }
}

report_check_types -max_slew -max_capacitance -violators > $build/11_eco.electrical_before.rpt
global_route -start_incremental

# Spare pins are cleared once the groups' tie nets are routed: an obstruction over each pin, less the wires of its
# group's tie nets, and every other net whose wires run too close to a spare pin is routed again below with the rest.
# Obstructions from global routing on were tried: they stopped the tie nets' own access to some inputs (run 31).
source $::env(SPARE_CLEARANCE)
puts $report "obstructions over spare pins: [create_obstructions $spare_obstructions],\
    nets too close to spare pins: [llength $spare_offenders]"

# A tie net too close to another group's pin is routed again first, with every other spare pin obstructed, and its
# own pins are obstructed after, less the new wiring. Holes cut for its old wiring walled it out of its own pins
# (spare_75_inv_1/A in run 60).
if {[llength $spare_tie_offenders] > 0} {
    foreach name $spare_tie_offenders {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/11_eco.ties.drc.rpt
    write_def $build/11_eco.ties.def
    set tie_arguments {}
    foreach name $spare_tie_offenders {
        lappend tie_arguments --pins-of $name
    }
    exec python3 [file join [file dirname [info script]] spare_clearance.py] obstructions {*}$tie_arguments \
        $build/11_eco.ties.def $build/11_eco.ties.tcl
    source $build/11_eco.ties.tcl
    puts $report "tie nets routed first: [llength $spare_tie_offenders] ([join $spare_tie_offenders]),\
        obstructions over their pins: [create_obstructions $spare_tie_obstructions]"
    set others {}
    foreach name $spare_offenders {
        if {$name ni $spare_tie_offenders} {
            lappend others $name
        }
    }
    set spare_offenders $others
    global_route -start_incremental
}

# fabric port registers within the port skew bound, on the extracted wires
set_scene func_slow
puts $report [balance_port_registers fab_clk $::env(PORT_SKEW_AIM)]
repair_design -slew_margin $margin -cap_margin $margin -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set repaired [dict size [changed_cells $before]]
puts $report "cells changed by repair: $repaired"

# new cells take the place of fill cells
if {$repaired > 0} {
    remove_fillers
    detailed_placement
}

# Repair can take a net's wires off without changing a cell on it, so the nets that lost wires are routed again
# with those of every changed cell, before and after the change; a cell that only changed nets touches those alone.
set changed [changed_cells $before]
set touched {}
set counts {added 0 removed 0 changed 0 reconnected 0}
dict for {name states} $changed {
    lassign $states old new
    if {$old ne "" && $new ne "" && [lrange $old 0 3] eq [lrange $new 0 3]} {
        dict incr counts reconnected
        foreach {from to} [list [lindex $old 4] [lindex $new 4] [lindex $new 4] [lindex $old 4]] {
            dict for {pin net} $from {
                if {![dict exists $to $pin] || [dict get $to $pin] ne $net} {
                    dict set touched $net 1
                }
            }
        }
        continue
    }
    dict incr counts [expr {$old eq "" ? "added" : $new eq "" ? "removed" : "changed"}]
    foreach state $states {
        foreach {pin net} [lindex $state 4] {
            dict set touched $net 1
        }
    }
}
foreach name $spare_offenders {
    dict set touched $name 1
}
set stripped 0
foreach name $wired {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
        dict set touched $name 1
        incr stripped
    }
}
set nets {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [routable $net]} {
        lappend nets $net
    }
}
puts $report "cells added: [dict get $counts added], removed: [dict get $counts removed],\
    resized or moved: [dict get $counts changed], reconnected: [dict get $counts reconnected]"
puts $report "nets whose wires repair took off: $stripped"
puts $report "nets touched: [llength $nets]"

# touched nets routed afresh
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {$repaired > 0} {
    filler_placement $::env(FILL_CELLS)
}
global_route -end_incremental -congestion_report_file $build/11_eco.congestion.rpt
if {[llength $nets] > 0} {
    global_connect
    detailed_route -output_drc $build/11_eco.drc.rpt
}
set guided 0
set rerouted 0
foreach net $nets {
    if {[llength [$net getGuides]] > 0} {
        incr guided
    }
    if {[$net getWire] ne "NULL"} {
        incr rerouted
    }
}
puts $report "nets rerouted: $rerouted, with guides: $guided, of [llength $nets] touched"
puts $report "unrouted signal nets: [llength [unrouted_nets]]"

# extraction stops at the first net without wires (RCX-0577), so they are named here
flush $report
check_routed eco

# slack on the wires as they now are
read_corner_wires 11_eco.after
puts $report "[slack_table {after the ECO, extracted, capacitance scaled by corner}]"

# the router's own checker and antennas on the result, whether or not anything changed
drt::check_drc -output_file $build/11_eco.check.rpt
set checked [open $build/11_eco.check.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $checked]]
close $checked
puts $report "router violations: $violations"
puts $report "antenna violations: [check_antennas -report_file $build/11_eco.antenna.rpt]"
close $report
puts [exec cat $report_file]

save_stage 11_eco
if {$violations > 0} {
    error "eco: $violations router violations left, see [file tail $build/11_eco.check.rpt]"
}
