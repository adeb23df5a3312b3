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

# mean clock arrival at the given pins at the slow and the fast corner
proc mean_arrival {iterms} {
    set slow 0.0
    set fast 0.0
    foreach iterm $iterms {
        set slow [expr {$slow + [latency $iterm]}]
        set fast [expr {$fast + [fast_latency $iterm]}]
    }
    return [list [expr {$slow / [llength $iterms]}] [expr {$fast / [llength $iterms]}]]
}

# Port registers of the fabric clock must lie within 0.5 ns of their mean arrival. The tree builder left the egress
# output registers 0.53 ns late at sign-off (run 21), behind small tree cells on long wires, so the weak cells on
# the clock path of every port register more than PORT_SKEW_AIM late are made larger, in the clock
# tree stage and again in the routing ECO stage on the extracted wires. The mean is that of the port registers, as
# sign-off takes it. The caller times the design again afterwards.
proc port_registers {clock_name} {
    set inputs {}
    foreach port [all_inputs] {
        if {![get_property $port is_clock]} {
            lappend inputs $port
        }
    }
    set registers {}
    foreach path [concat [find_timing_paths -scenes func_slow -from $inputs -group_path_count 100000 -endpoint_path_count 1] \
                      [find_timing_paths -scenes func_slow -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1]] {
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            set db_pin [sta::sta_to_db_pin $pin]
            if {$db_pin eq "NULL"} {
                continue
            }
            set clock [clock_input [$db_pin getInst]]
            if {$clock ne "NULL" && [lsearch -exact $registers $clock] < 0
                    && $clock_name in [lmap clock_object [get_property [sta_pin $clock] clocks] {get_property $clock_object name}]} {
                lappend registers $clock
            }
        }
    }
    return $registers
}

proc balance_port_registers {clock_name aim} {
    set registers [port_registers $clock_name]
    if {[llength $registers] == 0} {
        error "no port register of $clock_name found"
    }
    set mean [lindex [mean_arrival $registers] 0]
    set worst_before [expr {[tcl::mathfunc::max {*}[lmap register $registers {latency $register}]] - $mean}]
    set late {}
    foreach register $registers {
        if {[latency $register] - $mean > $aim} {
            lappend late $register
        }
    }
    set upsized {}
    foreach register $late {
        set net [$register getNet]
        while 1 {
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            set input [clock_input $inst]
            if {$input eq "NULL"} {
                break
            }
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size]} {
                # the cell behind a clock gate keeps its size, since a larger one slows the gate more than itself
                set feeder [driver_of [$input getNet]]
                set behind_gate [expr {$feeder ne "NULL" && [[$feeder getInst] findITerm GCLK] ne "NULL"}]
                if {$size <= 4 && !$behind_gate} {
                    replace_cell [get_cells [$inst getName]] sg13g2_${kind}_8
                    lappend upsized [$inst getName]
                }
                # later repair sized such cells back down
                set_dont_touch [get_cells [$inst getName]]
            } elseif {[$inst findITerm GCLK] eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
    }
    set arrivals [lmap register $registers {latency $register}]
    set mean_after [lindex [mean_arrival $registers] 0]
    return [format "$clock_name port registers: %d, %d more than %.2f ns after the mean, the worst %.3f ns before and %.3f ns after %d cells were made larger" \
        [llength $registers] [llength $late] $aim $worst_before \
        [expr {[tcl::mathfunc::max {*}$arrivals] - $mean_after}] [llength [lsort -unique $upsized]]]
}
