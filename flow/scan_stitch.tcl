source [file join [file dirname [info script]] setup.tcl]

open_stage 6_global
place_settings
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock domain of a net: traced back through buffers, inverters and clock gates to the core_clk pad, or to the
# fabric clock mux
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

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# north to south in strips, turning at each strip's end
proc serpentine {insts} {
    set strip [um 40]
    set top [[[ord::get_db_block] getCoreArea] yMax]
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set row [expr {($top - $y) / $strip}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc pieces {insts count} {
    set result {}
    set size [llength $insts]
    for {set index 0} {$index < $count} {incr index} {
        lappend result [lrange $insts [expr {$index * $size / $count}] [expr {($index + 1) * $size / $count - 1}]]
    }
    return $result
}

# chain ends: the egress output register that drives egr_data[k]'s pad, through buffers or inverters if any
set ends {}
set inverted {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[[pad_of "egr_data\[$chain\]"] findITerm c2p] getNet]
    set inversions 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "scan_stitch: egr_data\[$chain\] has no output register"
        }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            break
        }
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            error "scan_stitch: egr_data\[$chain\] is driven by logic, not by a register"
        }
        incr inversions [string match sg13g2_inv_* [[$inst getMaster] getName]]
        set net [[$inst findITerm A] getNet]
    }
    lappend ends $inst
    lappend inverted [expr {$inversions % 2}]
}

# scan flops by group in data-flow order: fabric ingress, core, fabric egress
set groups [dict create ingress {} core {} egress {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [lsearch -exact $ends $inst] >= 0} {
        continue
    }
    set domain [domain_of [[$inst findITerm CLK] getNet]]
    if {$domain eq "unknown"} {
        error "scan_stitch: no clock domain for [$inst getName]"
    }
    if {$domain eq "core"} {
        dict lappend groups core $inst
    } elseif {[string match *egr* [$inst getName]]} {
        dict lappend groups egress $inst
    } else {
        dict lappend groups ingress $inst
    }
}

set tie_high [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set latches 0

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# a latch open while the launching clock is low holds the bit for the other tree's next edge
proc lockup {from chain} {
    global latch_master tie_high latches
    set block [ord::get_db_block]
    set name "scan_lockup_${chain}_$latches"
    set latch [odb::dbInst_create $block $latch_master $name]
    set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
    lassign [location $from] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set high [odb::dbNet_create $block "${name}_high"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect [net_of [$from findITerm Q] "[$from getName]_scan_q"]
    [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
    incr latches
    return $latch
}

# A piece's last flop feeds a lockup latch's D, a functional input, so no synchronizer stage may end a piece: its
# first stage must feed only the next stage.
proc settle_end {insts} {
    for {set index [expr {[llength $insts] - 1}]} {$index >= 0} {incr index -1} {
        if {![regexp {\.stage\\?\[} [[lindex $insts $index] getName]]} {
            break
        }
    }
    if {$index < 0 || $index == [llength $insts] - 1} {
        return $insts
    }
    set last [lindex $insts end]
    lset insts end [lindex $insts $index]
    lset insts $index $last
    return $insts
}

set report [open $build/7_stitch.rpt w]
puts $report [format "%-6s %7s %7s %7s %7s %8s %10s %8s  %s" chain ingress core egress latches flops wire_um inverted "first and last"]
set ingress [lmap piece [pieces [serpentine [dict get $groups ingress]] $chains] { settle_end $piece }]
set core [lmap piece [pieces [serpentine [dict get $groups core]] $chains] { settle_end $piece }]
set egress [lmap piece [pieces [serpentine [dict get $groups egress]] $chains] { settle_end $piece }]
set total 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [concat [lindex $ingress $chain] [lindex $core $chain] [lindex $egress $chain] [list [lindex $ends $chain]]]
    set source [[[pad_of "ing_data\[$chain\]"] findITerm p2c] getNet]
    set previous NULL
    set previous_domain fabric
    set before $latches
    set wire 0
    foreach inst $order {
        set domain [domain_of [[$inst findITerm CLK] getNet]]
        if {$previous ne "NULL"} {
            if {$domain ne $previous_domain} {
                set latch [lockup $previous $chain]
                set source [odb::dbNet_create $block "[$latch getName]_q"]
                [$latch findITerm Q] connect $source
            } else {
                set source [net_of [$previous findITerm Q] "[$previous getName]_scan_q"]
            }
            lassign [location $previous] x0 y0
            lassign [location $inst] x1 y1
            set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set scan_in [$inst findITerm SCD]
        if {[$scan_in getNet] ne "NULL"} {
            $scan_in disconnect
        }
        $scan_in connect $source
        set previous $inst
        set previous_domain $domain
    }
    incr total [llength $order]
    lappend lengths [llength $order]
    puts $report [format "%-6d %7d %7d %7d %7d %8d %10.0f %8s  %s .. %s" $chain [llength [lindex $ingress $chain]] \
        [llength [lindex $core $chain]] [llength [lindex $egress $chain]] [expr {$latches - $before}] [llength $order] \
        [to_um $wire] [expr {[lindex $inverted $chain] ? "yes" : "no"}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# each chain traced again from its scan input: one scan flop or lockup latch after another, to its end
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[[pad_of "ing_data\[$chain\]"] findITerm p2c] getNet]
    set steps 0
    set last NULL
    while 1 {
        set next {}
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {$pin eq "SCD" || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            error "scan_stitch: chain $chain forks at [$net getName]"
        }
        set last [lindex $next 0]
        if {[$last findITerm SCD] ne "NULL"} {
            incr steps
        }
        set net [[$last findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    if {$last ne [lindex $ends $chain] || $steps != [lindex $lengths $chain]} {
        error "scan_stitch: chain $chain traces $steps flops to [expr {$last eq "NULL" ? "nothing" : [$last getName]}]"
    }
}

# every scan flop is on a chain
set loose 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} {
        incr loose
    }
}
puts $report "flops on chains: $total, lockup latches: $latches, flops left off: $loose"
if {$loose} {
    close $report
    error "scan_stitch: $loose scan flops are on no chain"
}

# buffer trees for scan_en and the other nets over their limits
estimate_parasitics -placement
repair_design
set scan_en [[[pad_of scan_en] findITerm p2c] getNet]
puts $report "scan_en pad drives [expr {[llength [$scan_en getITerms]] - 1}] pins after buffering"

# Repair gives every tied pin a tie cell of its own, nearly all of them on the SRAMs' BIST, mask and delay pins.
# Loads within 50 um of each other share one tie cell, up to the fanout limit of 8, and the shared nets are kept
# from later repair, which would split them again.
set reach [um 50]
set tie_fanout 8
set tie_report [open $build/7_stitch.ties.rpt w]
foreach master {sg13g2_tielo sg13g2_tiehi} {
    set loads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master || [$inst isDoNotTouch]} {
            continue
        }
        set net [[output_of $inst] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                set box [$iterm getBBox]
                lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                    $inst $net $iterm]
            }
        }
    }
    set loads [lsort -integer -index 0 $loads]
    set shared [dict create]
    set before [llength $loads]
    set kept 0
    for {set first 0} {$first < [llength $loads]} {incr first} {
        lassign [lindex $loads $first] x y tie net
        if {[dict exists $shared $tie]} {
            continue
        }
        set near {}
        for {set next [expr {$first + 1}]} {$next < [llength $loads]} {incr next} {
            lassign [lindex $loads $next] other_x other_y other_tie
            if {$other_x - $x > $reach} {
                break
            }
            set distance [expr {$other_x - $x + abs($other_y - $y)}]
            if {$distance <= $reach && ![dict exists $shared $other_tie]} {
                lappend near [list $distance $next]
            }
        }
        foreach entry [lrange [lsort -integer -index 0 $near] 0 [expr {$tie_fanout - 2}]] {
            lassign [lindex $loads [lindex $entry 1]] other_x other_y other_tie other_net other_iterm
            $other_iterm disconnect
            $other_iterm connect $net
            dict set shared $other_tie 1
            odb::dbInst_destroy $other_tie
            odb::dbNet_destroy $other_net
        }
        dict set shared $tie 1
        $net setDoNotTouch 1
        $tie setDoNotTouch 1
        incr kept
    }
    puts $tie_report "$master: $before tied pins on $kept tie cells"
}
close $tie_report
close $report
puts [exec cat $build/7_stitch.rpt]

global_connect
save_stage 7_stitch
