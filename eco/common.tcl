source [file join [file dirname [info script]] .. flow scenes.tcl]

set eco $::env(ECO_DIR)

proc fail {message} {
    error "eco: $message"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    return $net
}

proc pin_of {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "no pin $inst_name/$pin"
    }
    return $iterm
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc average {points} {
    if {[llength $points] == 0} {
        return {}
    }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {round($x / double([llength $points]))}] [expr {round($y / double([llength $points]))}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# loads under the fanout limit; antenna diodes are no loads
proc signal_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# every instance by name, with its cell, place and orientation
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# fill cells are taken out for legalization and put back afterwards, each under its own name, except where a
# cell now lies
proc take_out_fillers {} {
    set fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    remove_fillers
    return $fillers
}

proc put_back_fillers {fillers prefix} {
    set block [ord::get_db_block]
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [[$inst getMaster] getType] in {CORE CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW CORE_SPACER}} {
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set kept 0
    set dropped {}
    foreach entry $fillers {
        lassign $entry name master_name x y orient
        set master [[ord::get_db] findMaster $master_name]
        set overlaps 0
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {$x < [lindex $span 1] && $x + [$master getWidth] > [lindex $span 0]} {
                    set overlaps 1
                    break
                }
            }
        }
        if {$overlaps} {
            lappend dropped $name
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr kept
    }
    set before [llength [$block getInsts]]
    filler_placement -prefix $prefix $::env(FILL_CELLS)
    global_connect
    return [list $kept [llength $dropped] [expr {[llength [$block getInsts]] - $before}]]
}

# the cells named stay where they are while a command places the others
proc lock_cells {keep} {
    set statuses {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $keep [$inst getName]] && [$inst isPlaced] && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend statuses [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    return $statuses
}

proc unlock_cells {statuses} {
    foreach entry $statuses {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
}

proc legalize_around {keep} {
    set statuses [lock_cells $keep]
    detailed_placement
    unlock_cells $statuses
}

# nets whose cells changed, and signal nets that a repair left without wires
proc nets_to_route {touched} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
            dict set touched [$net getName] 1
        }
    }
    return $touched
}

# the router's checker on the finished wires
proc router_violations {file} {
    drt::check_drc -output_file $file
    set checked [open $file]
    set violations [regexp -all -line {^\s*violation type:} [read $checked]]
    close $checked
    return $violations
}
