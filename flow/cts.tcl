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

# output ports timed against the clock forwarded on the given port
proc forwarded_ports {outputs clock_port} {
    set ports {}
    foreach path [find_timing_paths -scenes func_slow -path_delay max -to $outputs -group_path_count 100000 \
                      -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        if {$clock ne "" && [get_full_name [get_property $clock sources]] eq $clock_port} {
            lappend ports [get_property $path endpoint]
        }
    }
    if {$ports eq ""} {
        error "cts: no output is timed against the clock on $clock_port"
    }
    return $ports
}

# worst setup and hold slack of the given ports, in the functional mode at each corner
proc window_slacks {ports} {
    set slacks {}
    foreach scene {func_slow func_fast} {
        foreach side {max min} {
            set path [lindex [find_timing_paths -scenes $scene -path_delay $side -to $ports] 0]
            if {$path eq ""} {
                error "cts: no $side path to the forwarded clock's ports in $scene"
            }
            lappend slacks [get_property $path slack]
        }
    }
    return $slacks
}

proc window_margin {ports} {
    return [tcl::mathfunc::min {*}[window_slacks $ports]]
}

# repair before the tree
estimate_parasitics -placement
set_scene func_slow
repair_design

# Sinks taken off the tree before it is built: each macro clock pin, to go back early, ahead of the registers that
# launch into the macro, and the input of each forwarded clock's inverter, to go back beside the registers that
# launch into the ports it times and then be delayed.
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
        set driver [driver_of [$core_side getNet]]
        if {$driver eq "NULL" || ![string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
            error "cts: the forwarded clock's pad [$inst getName] is not driven by an inverter"
        }
        set sink [clock_input [$driver getInst]]
        set outputs {}
        foreach port [get_ports -filter "direction == output"] {
            if {[get_full_name $port] ne [[[$inst findITerm pad] getNet] getName]} {
                lappend outputs $port
            }
        }
        dict set early_sinks $sink [dict create net [$sink getNet] launchers [launchers_of $outputs] early 0.0 \
            ports [forwarded_ports $outputs [[[$inst findITerm pad] getNet] getName]]]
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

# Each sink goes back on its own branch, on the net through buffers below its former driver whose arrival is
# nearest to the given time ahead of its launching registers. That clears the hold of SRAM inputs without delay
# cells. A net with a full fanout is passed over, and no clock gate is crossed.
set fanout_limit 8
set forwarded {}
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

    # The tap's buffer was sized for the branch that it had, and now also drives the wire to the sink: a small one
    # gave bank 0 a 1.17 ns clock slew at slow, which made its registers late and their scan inputs miss hold.
    set tap_driver [driver_of $best]
    if {$tap_driver ne "NULL"} {
        set tap_inst [$tap_driver getInst]
        if {[regexp {^sg13g2_buf_(1|2|4)$} [[$tap_inst getMaster] getName]]} {
            puts $report "  tap buffer [$tap_inst getName] [[$tap_inst getMaster] getName] -> $::env(EARLY_SINK_BUFFER)"
            replace_cell [get_cells [$tap_inst getName]] $::env(EARLY_SINK_BUFFER)
        }
    }
    set bbox [$iterm getBBox]
    set location [list [to_um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]] [to_um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]]

    if {[dict exists $info ports]} {
        lappend forwarded $iterm $location [dict get $info ports]
    } else {
        # a buffer at the sink keeps the clock edge sharp over the wire from the tap
        insert_buffer -buffer_cell $::env(EARLY_SINK_BUFFER) -load_pins [list [sta_pin $iterm]] -location $location \
            -buffer_name early_sink_buffer -net_name early_sink_net
    }
    set tap [latency [driver_of $best]]
    set tap_fast [fast_latency [driver_of $best]]
    set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts $report [format "  %-50s %5d %8.3f %8.3f %8.3f %8.3f  %s" $sink [llength $chains] \
        $mean $tap [expr {$mean - $tap}] [expr {$mean_fast - $tap_fast}] [$best getName]]
}

propagate_clocks
estimate_parasitics -placement

# Delay cells go in ahead of each forwarded clock's inverter, beside it, coarse ones first, for as long as they
# widen the narrower side of its ports' window at both corners. The one that narrows it comes out again. The
# chain, the inverter and the nets into the ports' pads are then kept from later repairs, because hold repair
# pads ends that meet hold narrowly and that would take the window's other side.
puts $report "\nforwarded clocks (worst setup and hold of their ports at slow, then at fast, ns)"
puts $report [format "  %-50s %7s %7s %7s %7s  %s" sink setup hold setup hold "delay cells"]
foreach {iterm location ports} $forwarded {
    set cells {}
    set kept {}
    set margin [window_margin $ports]
    foreach cell $::env(FORWARD_CLOCK_DELAY_CELLS) {
        while 1 {
            if {[llength $cells] == 24} {
                error "cts: 24 delay cells still widen the window of the clock forwarded from [[$iterm getInst] getName]"
            }
            set delay [insert_buffer -buffer_cell $cell -load_pins [list [sta_pin $iterm]] -location $location \
                -buffer_name forward_delay -net_name forward_delay_net]
            estimate_parasitics -placement
            set wider [window_margin $ports]
            if {$wider <= $margin} {
                remove_buffers [get_full_name $delay]
                estimate_parasitics -placement
                break
            }
            set margin $wider
            lappend cells $cell
            lappend kept $delay
        }
    }
    lappend kept [get_cells [[$iterm getInst] getName]]
    foreach port $ports {
        lappend kept [get_nets [[[[pad_of [get_full_name $port]] findITerm c2p] getNet] getName]]
    }
    set_dont_touch $kept
    set counts [dict create]
    foreach cell $cells {
        dict incr counts $cell
    }
    puts $report [format "  %-50s %7.3f %7.3f %7.3f %7.3f  %s" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        {*}[window_slacks $ports] $counts]
}

# timing repair on the built tree, setup first, then hold with a margin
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
