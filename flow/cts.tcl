source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] clock_paths.tcl]

read_db $build/8_place.odb
read_scenes {slow fast}
place_settings
set block [ord::get_db_block]
set report_file $build/9_cts.rpt
set report [open $report_file w]

# The tap's buffer was sized for the branch that it had, and now also drives the wire to the sink: a small one
# gave bank 0 a 1.17 ns clock slew at slow, which made its registers late and their scan inputs miss hold.
proc upsize_tap {net} {
    set tap_driver [driver_of $net]
    if {$tap_driver ne "NULL"} {
        set tap_inst [$tap_driver getInst]
        if {[regexp {^sg13g2_buf_(1|2|4)$} [[$tap_inst getMaster] getName]]} {
            puts $::report "  tap buffer [$tap_inst getName] [[$tap_inst getMaster] getName] -> $::env(EARLY_SINK_BUFFER)"
            replace_cell [get_cells [$tap_inst getName]] $::env(EARLY_SINK_BUFFER)
        }
    }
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

# registers that drive the given output ports, by their clock pins, traced from each port's pad back through
# buffers and inverters; a path search would also find the reset synchronizer through the registers' clear arcs
proc output_launchers {ports} {
    set launchers {}
    foreach port $ports {
        set net [[[pad_of [get_full_name $port]] findITerm c2p] getNet]
        while 1 {
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL"} {
                if {[lsearch -exact $launchers $clock] < 0} {
                    lappend launchers $clock
                }
                break
            }
            if {![tree_cell $inst]} {
                break
            }
            set net [[clock_input $inst] getNet]
        }
    }
    if {[llength $launchers] == 0} {
        error "cts: no register drives the forwarded clock's ports"
    }
    return $launchers
}

# registers that capture paths from the given pins, by their clock pins
proc capturers_of {pins} {
    set capturers {}
    foreach path [find_timing_paths -scenes func_slow -path_delay max -from $pins -group_path_count 100000 \
                      -endpoint_path_count 1] {
        set end [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$end eq "NULL"} {
            continue
        }
        set clock [clock_input [$end getInst]]
        if {$clock ne "NULL" && [lsearch -exact $capturers $clock] < 0} {
            lappend capturers $clock
        }
    }
    return $capturers
}

# the lead that a memory's clock pin is given, by the first pattern of MACRO_CLOCK_EARLY that matches its instance
proc planned_lead {inst_name} {
    foreach {pattern lead} $::env(MACRO_CLOCK_EARLY) {
        if {[string match $pattern $inst_name]} {
            return $lead
        }
    }
    error "cts: MACRO_CLOCK_EARLY gives no lead for $inst_name"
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

# Sinks taken off the tree before it is built: the clock input of each memory's own gate, to go back early,
# ahead of the registers that launch into the memory and capture its read, and the input of each forwarded
# clock's inverter, to go back beside the registers that launch into the ports it times and then be delayed.
set early_sinks {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK"} {
        set clock_pin [$inst findITerm A_CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            error "cts: memory [$inst getName] has no clock net"
        }
        set gate [driver_of [$clock_pin getNet]]
        if {$gate eq "NULL" || [[[$gate getInst] getMaster] getName] ne $::env(MACRO_CLOCK_GATE)} {
            error "cts: the clock of memory [$inst getName] does not come straight from a $::env(MACRO_CLOCK_GATE)"
        }
        set sink [[$gate getInst] findITerm CLK]
        if {[dict exists $early_sinks $sink]} {
            dict with early_sinks $sink {
                lappend macros $clock_pin
            }
        } else {
            dict set early_sinks $sink [dict create net [$sink getNet] macros [list $clock_pin] \
                early [planned_lead [$inst getName]]]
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
        dict set early_sinks $sink [dict create net [$sink getNet] launchers [output_launchers $outputs] early 0.0 \
            ports [forwarded_ports $outputs [[[$inst findITerm pad] getNet] getName]]]
    }
}

# a memory's lead counts from the mean of the registers around it, on both sides of the read
dict for {sink info} $early_sinks {
    if {[dict exists $info macros]} {
        set inputs {}
        set outputs {}
        foreach clock_pin [dict get $info macros] {
            set cell [get_cells [[$clock_pin getInst] getName]]
            lappend inputs {*}[get_pins -of_objects $cell -filter "direction == input"]
            lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
        set registers [launchers_of $inputs]
        foreach capturer [capturers_of $outputs] {
            if {[lsearch -exact $registers $capturer] < 0} {
                lappend registers $capturer
            }
        }
        dict set early_sinks $sink launchers $registers
    }
}
if {[dict size $early_sinks] == 0} {
    error "cts: no macro clock pin or forwarded clock found"
}
dict for {iterm info} $early_sinks {
    $iterm disconnect
}

# The clock multiplexer's core input clocks the fabric registers in shift mode. It is taken off the tree and later
# joined ahead of the register tree's delay cells, because behind them the scan clock would reach the ingress capture
# registers about 2 ns late, and hold repair on the ingress pins would then take their functional setup.
set shift_mux NULL
foreach inst [$block getInsts] {
    if {[string match *u_fab_clk_mux* [$inst getName]] && [$inst findITerm A1] ne "NULL"} {
        set shift_mux $inst
    }
}
if {$shift_mux eq "NULL"} {
    error "cts: no fabric clock multiplexer found"
}
set shift_input [$shift_mux findITerm A1]
$shift_input disconnect

# One family of buffers, so that every way from the root to a register passes alike cells; left to choose, the tree
# builder also paired inverters, which took about twice the cells and a fifth more wire.
# No gate of the clock network is copied, here or by timing repair: a copy of the fabric clock multiplexer took its
# egress branch with no core input, since that input is off the tree while it is built, and egr_tx's registers had
# no clock in shift mode.
clock_tree_synthesis -sink_clustering_size 7 -buf_list $::env(CLOCK_TREE_BUFFERS) -max_skew $::env(CLOCK_MAX_SKEW) \
    -no_gate_clones
estimate_parasitics -placement
set_scene func_slow

# The memories' gates get a tree of their own, from a buffer at the clock's root, so that each memory's clock
# reaches it well ahead of the registers round it, whose tree lies below a unit gate. Each gate first goes beside
# its memories' clock pins, so that it drives no long wire.
set memory_gates {}
dict for {iterm info} $early_sinks {
    if {![dict exists $info macros]} {
        continue
    }
    set x 0
    set y 0
    foreach clock_pin [dict get $info macros] {
        set pin_box [$clock_pin getBBox]
        incr x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        incr y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    set count [llength [dict get $info macros]]
    [$iterm getInst] setLocation [expr {$x / $count}] [expr {$y / $count}]
    [$iterm getInst] setPlacementStatus PLACED
    $iterm connect [dict get $info net]
    lappend memory_gates [sta_pin $iterm]
    set root_net [dict get $info net]
}
set root_driver [driver_of $root_net]
set root_box [$root_driver getBBox]
insert_buffer -buffer_cell $::env(EARLY_SINK_BUFFER) -load_pins $memory_gates \
    -location [list [to_um [$root_box xMin]] [to_um [$root_box yMin]]] \
    -buffer_name memory_clock_root -net_name memory_clock
clock_tree_synthesis -clk_nets [get_full_name [get_nets memory_clock*]] -sink_clustering_size 8
estimate_parasitics -placement

# a gate that clocks two memories gets a buffer at each pin
dict for {iterm info} $early_sinks {
    if {[dict exists $info macros] && [llength [dict get $info macros]] > 1} {
        foreach clock_pin [dict get $info macros] {
            set pin_box [$clock_pin getBBox]
            insert_buffer -buffer_cell $::env(EARLY_SINK_BUFFER) -load_pins [list [sta_pin $clock_pin]] \
                -location [list [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
                    [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]] \
                -buffer_name memory_pin_buffer -net_name memory_pin_clock
        }
    }
}
estimate_parasitics -placement

# The memory tree is shallower than the register tree below the unit gates, but not by the lead that the reads
# need. Delay cells therefore go in at the root of the register tree, ahead of everything but the memory tree,
# until every memory has its planned lead at the slow corner. No port of the core clock is timed against it.
proc lead_margin {sinks} {
    set margin inf
    dict for {iterm info} $sinks {
        if {[dict exists $info macros]} {
            set mean [lindex [mean_arrival [dict get $info launchers]] 0]
            foreach clock_pin [dict get $info macros] {
                set margin [expr {min($margin, $mean - [latency $clock_pin] - [dict get $info early])}]
            }
        }
    }
    return $margin
}

set register_root {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && ![string match memory_clock_root* [[$iterm getInst] getName]]} {
        lappend register_root [sta_pin $iterm]
    }
}
set root_delays {}
set margin [lead_margin $early_sinks]
while {$margin < 0} {
    if {[llength $root_delays] == 16} {
        error "cts: 16 delay cells at the register tree's root still leave a memory [format %.3f $margin] ns short of its lead"
    }
    set delay [insert_buffer -buffer_cell $::env(ROOT_DELAY_CELL) -load_pins $register_root \
        -location [list [to_um [$root_box xMin]] [to_um [$root_box yMin]]] -buffer_name register_root_delay \
        -net_name register_root_clock]
    estimate_parasitics -placement
    set wider [lead_margin $early_sinks]
    if {$wider <= $margin} {
        error "cts: a delay cell at the register tree's root did not add to the memories' lead"
    }
    set margin $wider
    lappend root_delays $delay
    set register_root [list [get_pins -of_objects $delay -filter "direction == input"]]
}
puts $report "delay cells at the register tree's root: [llength $root_delays] $::env(ROOT_DELAY_CELL)\n"

# The shift clock's tap goes in at the root and then down the root delay chain, as far as it can while the scan
# clock reaches the multiplexer no later than SHIFT_TAP_LATENESS after the fabric clock does in the functional mode:
# late enough to halve the shift-mode hold that fabric-to-core paths need, and no later than the ingress pins' shift
# hold allows.
# The tap's buffer stands at the root beside the chain, so that the chain's weak delay cells drive only its input
# and the buffer drives the wire to the multiplexer.
$shift_input connect $root_net
insert_buffer -buffer_cell $::env(EARLY_SINK_BUFFER) -load_pins [list [sta_pin $shift_input]] \
    -location [list [to_um [$root_box xMin]] [to_um [$root_box yMin]]] -buffer_name shift_clock_tap \
    -net_name shift_clock
estimate_parasitics -placement
set tap_inst [[driver_of [$shift_input getNet]] getInst]
set tap_input [clock_input $tap_inst]
set fabric_input [$shift_mux findITerm A0]
# each delay cell went in ahead of the one before, so the chain runs from the last one inserted
set chain [list $root_net]
foreach delay [lreverse $root_delays] {
    lappend chain [[[$block findInst [get_full_name $delay]] findITerm X] getNet]
}
set tap_net $root_net
set tap_lateness [expr {[latency [driver_of [$shift_input getNet]]] - [latency $fabric_input]}]
foreach net [lrange $chain 1 end] {
    $tap_input disconnect
    $tap_input connect $net
    estimate_parasitics -placement
    set lateness [expr {[latency [driver_of [$shift_input getNet]]] - [latency $fabric_input]}]
    if {$lateness > $::env(SHIFT_TAP_LATENESS)} {
        $tap_input disconnect
        $tap_input connect $tap_net
        estimate_parasitics -placement
        break
    }
    set tap_net $net
    set tap_lateness $lateness
}
set_dont_touch [get_cells [$shift_mux getName]]
puts $report [format "shift clock tap: %s on %s, %d of %d root delay cells ahead of it, %.3f ns after the fabric clock at the multiplexer at slow\n" \
    [$tap_inst getName] [$tap_net getName] [lsearch -exact $chain $tap_net] [llength $root_delays] $tap_lateness]

# The banks set the register tree's delay, so the other memories come out with more lead than they need, which
# their input stages pay for. Delay cells go in ahead of such a memory's gate, beside it, for as long as it keeps
# its planned lead.
proc sink_margin {info} {
    set mean [lindex [mean_arrival [dict get $info launchers]] 0]
    set margin inf
    foreach clock_pin [dict get $info macros] {
        set margin [expr {min($margin, $mean - [latency $clock_pin] - [dict get $info early])}]
    }
    return $margin
}

puts $report "delay cells ahead of each memory's gate"
dict for {iterm info} $early_sinks {
    if {![dict exists $info macros]} {
        continue
    }
    set gate_box [[$iterm getInst] getBBox]
    set count 0
    while {[sink_margin $info] > 0} {
        if {$count == 12} {
            error "cts: 12 delay cells ahead of [[$iterm getInst] getName] still leave it above its planned lead"
        }
        set delay [insert_buffer -buffer_cell $::env(ROOT_DELAY_CELL) -load_pins [list [sta_pin $iterm]] \
            -location [list [to_um [$gate_box xMin]] [to_um [$gate_box yMin]]] -buffer_name memory_lead_delay \
            -net_name memory_lead_clock]
        estimate_parasitics -placement
        if {[sink_margin $info] < 0} {
            remove_buffers [get_full_name $delay]
            estimate_parasitics -placement
            break
        }
        incr count
    }
    puts $report [format "  %-50s %2d" [[$iterm getInst] getName] $count]
}
puts $report ""

puts $report "memory clock lead (mean arrival at the registers round each memory, arrival at its pin, lead at slow and fast, ns)"
puts $report [format "  %-50s %5s %8s %8s %8s %8s  %s" memory regs around pin slow fast planned]
dict for {iterm info} $early_sinks {
    if {![dict exists $info macros]} {
        continue
    }
    lassign [mean_arrival [dict get $info launchers]] mean mean_fast
    foreach clock_pin [dict get $info macros] {
        puts $report [format "  %-50s %5d %8.3f %8.3f %8.3f %8.3f  %s" \
            "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]" [llength [dict get $info launchers]] \
            $mean [latency $clock_pin] [expr {$mean - [latency $clock_pin]}] \
            [expr {$mean_fast - [fast_latency $clock_pin]}] [dict get $info early]]
    }
}
puts $report ""

# fabric port registers within the port skew bound
puts $report [balance_port_registers fab_clk $::env(PORT_SKEW_AIM)]
estimate_parasitics -placement

# Each forwarded clock goes back on its own branch, on the net through buffers below its former driver whose
# arrival is nearest to the given time ahead of its launching registers. A net with a full fanout is passed over,
# and no clock gate is crossed.
set fanout_limit 8
set forwarded {}
puts $report "forwarded clock taps (launching registers and tap at the slow corner, earliness at slow and fast, ns)"
puts $report [format "  %-50s %5s %8s %8s %8s %8s  %s" sink regs launch tap slow fast net]
dict for {iterm info} $early_sinks {
    if {[dict exists $info macros]} {
        continue
    }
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
    set bbox [$iterm getBBox]
    set location [list [to_um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]] [to_um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]]
    set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"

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
    upsize_tap $best
    lappend forwarded $iterm $location [dict get $info ports]
    set tap [latency [driver_of $best]]
    set tap_fast [fast_latency [driver_of $best]]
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
foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach side {max min} {
        set worst [worst_endpoints $scene $side 8]
        if {$worst ne ""} {
            puts $report "  worst [expr {$side eq "max" ? "setup" : "hold"}] endpoints of $scene\n$worst"
        }
    }
}

repair_timing -setup -skip_last_gasp

# Setup repair can string buffers one after another on a path, each driving the next alone, and then leave the path
# failing (a memory's read data took nine, 0.9 ns). Every buffer that only the one before it drives is taken out, and
# setup is repaired once more.
proc buffer_chain_links {} {
    set links {}
    foreach net [[ord::get_db_block] getNets] {
        set iterms [$net getITerms]
        if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        foreach iterm $iterms {
            if {$iterm ne $driver} {
                set load [$iterm getInst]
            }
        }
        if {[string match rebuffer* [[$driver getInst] getName]] && [string match rebuffer* [$load getName]]
            && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
            && [string match sg13g2_buf_* [[$load getMaster] getName]] && ![$load isDoNotTouch]} {
            lappend links [$load getName]
        }
    }
    return $links
}
set links [buffer_chain_links]
puts $report "\nbuffers taken out of chains after setup repair: [llength $links]"
if {[llength $links] > 0} {
    remove_buffers {*}$links
    estimate_parasitics -placement
    repair_timing -setup -skip_last_gasp
}

# cells on paths with slack are sized down, which gives back part of the area that the spare groups take
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN)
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
