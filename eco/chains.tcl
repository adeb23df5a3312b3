# the scan chains of a finished database, traced from each scan input, in the stitch report's form
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(CHAINS_DB)
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan inputs and lockup latches that a net reaches, through the buffers, inverters and delay cells of repair, each
# with the number of inversions on the way
proc chain_steps {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
            lappend found [list $inst $inversions]
        } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$} $master match kind]} {
            set out [[$inst findITerm [expr {[string match inv* $kind] ? "Y" : "X"}]] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[chain_steps $out [expr {$inversions + [string match inv* $kind]}]]
            }
        }
    }
    return $found
}

# clock domain of a net, traced back to the core_clk pad or to the fabric clock multiplexer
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

set report [open $::env(CHAINS_REPORT) w]
puts $report [format "%-6s %7s %7s %7s %7s %8s %10s %8s  %s" chain ingress core egress latches flops wire_um inverted "first and last"]
set total 0
set latches 0
set seen [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[[pad_of "ing_data\[$chain\]"] findITerm p2c] getNet]
    set counts [dict create ingress 0 core 0 egress 0]
    set chain_latches 0
    set chain_inversions 0
    set order {}
    set previous NULL
    set wire 0
    while 1 {
        set next [chain_steps $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            error "chains: chain $chain forks at [$net getName]"
        }
        lassign [lindex $next 0] inst inversions
        incr chain_inversions $inversions
        if {[dict exists $seen [$inst getName]]} {
            error "chains: [$inst getName] is reached twice"
        }
        dict set seen [$inst getName] 1
        if {[$inst findITerm SCD] ne "NULL"} {
            set domain [domain_of [[$inst findITerm CLK] getNet]]
            if {$domain eq "core"} {
                dict incr counts core
            } elseif {$domain eq "fabric" && [string match *egr* [$inst getName]]} {
                dict incr counts egress
            } elseif {$domain eq "fabric"} {
                dict incr counts ingress
            } else {
                error "chains: no clock domain for [$inst getName]"
            }
            if {$previous ne "NULL"} {
                lassign [location $previous] x0 y0
                lassign [location $inst] x1 y1
                set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            set previous $inst
            lappend order $inst
        } else {
            incr chain_latches
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }

    # the chain must end on the register of egr_data[k]
    set out [[[pad_of "egr_data\[$chain\]"] findITerm c2p] getNet]
    set driver [driver_of $out]
    while {$driver ne "NULL" && [[$driver getInst] findITerm SCD] eq "NULL"} {
        incr chain_inversions [string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {[llength $order] == 0} {
        error "chains: chain $chain reaches no scan flop from ing_data\[$chain\]"
    }
    if {$driver eq "NULL" || [$driver getInst] ne [lindex $order end]} {
        error "chains: chain $chain ends on [[lindex $order end] getName] after [llength $order] flops, not on the register of egr_data\[$chain\]"
    }
    # the chain's end is counted apart from the three groups, as in the stitch report
    dict incr counts egress -1
    set flops [llength $order]
    incr total $flops
    incr latches $chain_latches
    puts $report [format "%-6d %7d %7d %7d %7d %8d %10.0f %8s  %s .. %s" $chain [dict get $counts ingress] \
        [dict get $counts core] [dict get $counts egress] $chain_latches $flops [to_um $wire] [expr {$chain_inversions % 2 ? "yes" : "no"}] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}

set loose 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $seen [$inst getName]]} {
        incr loose
    }
}
puts $report "flops on chains: $total, lockup latches: $latches, flops left off: $loose"
set scan_en [[[pad_of scan_en] findITerm p2c] getNet]
puts $report "scan_en pad drives [expr {[llength [$scan_en getITerms]] - 1}] pins after buffering"
close $report
puts [exec cat $::env(CHAINS_REPORT)]
if {$loose} {
    error "chains: $loose scan flops are on no chain"
}
