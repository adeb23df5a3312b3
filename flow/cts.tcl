source [file join [file dirname [info script]] scenes.tcl]

read_db $build/8_place.odb
read_scenes {slow fast}
place_settings
set block [ord::get_db_block]
set report_file $build/9_cts.rpt
set report [open $report_file w]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc latency {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc fast_latency {iterm} {
    return [get_property [sta_pin $iterm] arrival_min_rise]
}

proc tree_cell {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# clock input of a buffer, inverter or clock gate
proc clock_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    foreach iterm $inputs {
        if {[get_property [sta_pin $iterm] is_clock]} {
            return $iterm
        }
    }
    return NULL
}

# nets from a register's clock pin up to the given net, top first; empty if the register is not under it
proc clock_chain {iterm top} {
    set net [$iterm getNet]
    set chain [list $net]
    while {$net ne $top} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [string match PAD* [[[$driver getInst] getMaster] getType]]} {
            return {}
        }
        set input [clock_input [$driver getInst]]
        if {$input eq "NULL"} {
            return {}
        }
        set net [$input getNet]
        lappend chain $net
    }
    return [lreverse $chain]
}

# registers whose paths end at the given pins, by their clock pins, while clocks are ideal
proc launchers_of {pins} {
    set launchers {}
    foreach side {min max} {
        foreach path [find_timing_paths -scenes func_slow -path_delay $side -to $pins -group_path_count 100000 \
                          -endpoint_path_count 1] {
            set start [sta::sta_to_db_pin [get_property $path startpoint]]
            if {$start eq "NULL"} {
                continue
            }
            set clock [clock_input [$start getInst]]
            if {$clock ne "NULL" && [lsearch -exact $launchers $clock] < 0} {
                lappend launchers $clock
            }
        }
    }
    return $launchers
}

# repair before the tree
estimate_parasitics -placement
set_scene func_slow
repair_design

# Sinks taken early from the tree: each macro clock pin, ahead of the registers that launch into the macro, and
# the input of each forwarded clock's pad, ahead of the registers that launch into the ports it times.
set early_sinks {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK"} {
        set launchers [launchers_of [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [get_property [sta_pin $iterm] is_clock] \
                    && [get_property [sta_pin $iterm] clocks] ne ""} {
                dict set early_sinks $iterm [dict create net [$iterm getNet] launchers $launchers \
                    early $::env(MACRO_CLOCK_EARLY)]
            }
        }
    } elseif {[string match PAD* $type]} {
        set core_side [$inst findITerm c2p]
        if {$core_side eq "NULL" || [$core_side getNet] eq "NULL" || [get_property [sta_pin $core_side] clocks] eq ""} {
            continue
        }
        set outputs {}
        foreach port [get_ports -filter "direction == output"] {
            if {[get_full_name $port] ne [[[$inst findITerm pad] getNet] getName]} {
                lappend outputs $port
            }
        }
        dict set early_sinks $core_side [dict create net [$core_side getNet] launchers [launchers_of $outputs] \
            early $::env(FORWARD_CLOCK_EARLY)]
    }
}
if {[dict size $early_sinks] == 0} {
    error "cts: no macro clock pin or forwarded clock found"
}
dict for {iterm info} $early_sinks {
    $iterm disconnect
}

clock_tree_synthesis -sink_clustering_size 8
estimate_parasitics -placement
set_scene func_slow

# Each early sink goes back on its own branch, on the net through buffers below its former driver whose arrival
# is nearest to the given time ahead of its launching registers. That clears the hold of SRAM inputs without delay
# cells, and most of the 1.0 ns that the egress data must trail the forwarded clock. A net with a full fanout is
# passed over, and no clock gate is crossed.
set fanout_limit 8
puts $report "early sinks (launching registers and tap at the slow corner, earliness at slow and fast, ns)"
puts $report [format "  %-50s %5s %8s %8s %8s %8s  %s" sink regs launch tap slow fast net]
dict for {iterm info} $early_sinks {
    set early [dict get $info early]
    set top [dict get $info net]
    set chains {}
    set total 0.0
    set total_fast 0.0
    foreach launcher [dict get $info launchers] {
        set chain [clock_chain $launcher $top]
        if {$chain ne ""} {
            lappend chains $chain
            set total [expr {$total + [latency $launcher]}]
            set total_fast [expr {$total_fast + [fast_latency $launcher]}]
        }
    }
    set candidates [list $top]
    set mean [latency [driver_of $top]]
    set mean_fast [fast_latency [driver_of $top]]
    if {[llength $chains] > 0} {
        set mean [expr {$total / [llength $chains]}]
        set mean_fast [expr {$total_fast / [llength $chains]}]

        # follow the branch that most of the registers share, through buffers and pairs of inverters
        set following $chains
        set depth 1
        set inverted 0
        while 1 {
            set counts [dict create]
            foreach chain $following {
                set net [lindex $chain $depth]
                if {$net ne ""} {
                    dict incr counts $net
                }
            }
            if {[dict size $counts] == 0} {
                break
            }
            set net [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
            set following [lmap chain $following {expr {[lindex $chain $depth] eq $net ? $chain : [continue]}}]
            set driver [[driver_of $net] getInst]
            if {2 * [llength $following] < [llength $chains] || ![tree_cell $driver]} {
                break
            }
            set inverted [expr {$inverted ^ [string match sg13g2_inv_* [[$driver getMaster] getName]]}]
            if {!$inverted} {
                lappend candidates $net
            }
            incr depth
        }
    }
    set best $top
    set best_error inf
    foreach net $candidates {
        set room [expr {[llength [$net getITerms]] - 1 < $fanout_limit}]
        set error [expr {abs($mean - [latency [driver_of $net]] - $early)}]
        if {$room && $error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    $iterm connect $best

    # a buffer at the sink keeps the clock edge sharp over the wire from the tap
    set bbox [$iterm getBBox]
    insert_buffer -buffer_cell $::env(EARLY_SINK_BUFFER) -load_pins [list [sta_pin $iterm]] \
        -location [list [to_um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]] [to_um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]] \
        -buffer_name early_sink_buffer -net_name early_sink_net
    set tap [latency [driver_of $best]]
    set tap_fast [fast_latency [driver_of $best]]
    set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts $report [format "  %-50s %5d %8.3f %8.3f %8.3f %8.3f  %s" $sink [llength $chains] \
        $mean $tap [expr {$mean - $tap}] [expr {$mean_fast - $tap_fast}] [$best getName]]
}

# timing repair on the built tree, setup first, then hold with a margin
propagate_clocks
estimate_parasitics -placement
puts $report "\n[slack_table {after the tree}]"

repair_timing -setup -skip_last_gasp
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set hold_cells [expr {[llength [$block getInsts]] - $before}]
detailed_placement
check_placement -verbose -report_file_name $build/9_cts.placement.rpt
estimate_parasitics -placement

puts $report "\n[slack_table {after repair}]"
puts $report "\nhold cells inserted: $hold_cells"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/9_cts.electrical.rpt
close $report
puts [exec cat $report_file]

save_stage 9_cts
