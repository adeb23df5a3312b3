source [file join [file dirname [info script]] .. flow scenes.tcl]
source [file join [file dirname [info script]] .. flow metal_common.tcl]

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Coupling in pF between each net and the given nets. Every coupling capacitor is listed in the sections of both its
# nets, so only the given nets' sections are read, to count each once. The SPEF escapes every special character of a
# name where the database escapes only brackets.
proc spef_coupling {path names required} {
    if {![file isfile $path]} {
        error "metal_timing: $path is missing"
    }
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "\n*NAME_MAP" $text]
    set end [string first "\n*D_NET " $text]
    if {$start < 0 || $end < 0} {
        error "metal_timing: $path has no name map or no net"
    }

    set index {}
    set names_of {}
    foreach {line id name} [regexp -all -inline -line {^(\*[0-9]+) (\S+)$} [string range $text $start $end]] {
        set name [regsub -all {\\([^\[\]])} $name {\1}]
        dict set index $name $id
        dict set names_of $id $name
    }
    set owner {}
    set net ""
    foreach {line kind node} [regexp -all -inline -line {^\*(D_NET|I|P) (\S+)} [string range $text $end end]] {
        if {$kind eq "D_NET"} {
            set net $node
        } else {
            dict set owner $node $net
        }
    }

    set coupling {}
    foreach name $names {
        if {![dict exists $index $name]} {
            if {$required} {
                error "metal_timing: $path has no net $name"
            }
            continue
        }
        set id [dict get $index $name]
        set first [string first "\n*D_NET $id " $text]
        set cap [string first "\n*CAP\n" $text $first]
        set res [string first "\n*RES\n" $text $cap]
        set last [string first "\n*END" $text $first]
        if {$first < 0 || $cap < 0 || $res < 0 || $res > $last} {
            error "metal_timing: $path has no capacitance section for $name"
        }
        foreach line [split [string trim [string range $text $cap+6 $res]] \n] {
            set fields [regexp -all -inline {\S+} $line]
            if {[llength $fields] == 3} {
                continue
            }
            if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
                error "metal_timing: $path: cannot read '$line' in the section of $name"
            }
            lassign $fields number one two value
            if {[dict exists $owner $two]} {
                set other [dict get $owner $two]
            } elseif {![regexp {^(\*[0-9]+):[0-9]+$} $two -> other]} {
                error "metal_timing: $path: no net owns node $two, in the section of $name"
            }
            if {$other eq $id} {
                continue
            }
            if {![dict exists $names_of $other]} {
                error "metal_timing: $path: node $two is of no named net"
            }
            set pair [list [dict get $names_of $other] $name]
            dict set coupling $pair [expr {[coupling_of $coupling $pair] + $value}]
        }
    }
    return $coupling
}

proc coupling_of {coupling pair} {
    return [expr {[dict exists $coupling $pair] ? [dict get $coupling $pair] : 0.0}]
}

# the sinks below the given clock nets, through buffers, inverters and clock gates, each with its clock pins
proc clock_sinks {queue} {
    set sinks {}
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[llength [get_property [sta_pin $iterm] clocks]] > 0} {
                dict lappend sinks $inst [get_full_name [sta_pin $iterm]]
            }
        }
    }
    return $sinks
}

# every pin that the given sinks capture at or launch to
proc sink_endpoints {insts} {
    set clocked {}
    set outputs {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs [sta_pin $iterm]
            } else {
                dict set clocked [get_full_name [sta_pin $iterm]] 1
            }
        }
    }
    if {[llength $outputs] > 0} {
        foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
            dict set clocked [get_full_name $pin] 1
        }
    }
    return $clocked
}

proc read_arrivals {path} {
    if {![file isfile $path]} {
        error "metal_timing: $path is missing"
    }
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    set arrivals {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]
            || ![string is double -strict [lindex $fields 2]]} {
            error "metal_timing: $path: cannot read '$line'"
        }
        dict set arrivals [lindex $fields 0] [lrange $fields 1 2]
    }
    if {[dict size $arrivals] == 0} {
        error "metal_timing: $path holds no clock pin"
    }
    return $arrivals
}

proc clock_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [llength [get_property [sta_pin $iterm] clocks]] > 0} {
            return 1
        }
    }
    return 0
}

# one corner a session: setup at slow, hold at fast, every endpoint of both modes
set corner $::env(TIMING_CORNER)
set table $::env(METAL_TIMING_TABLE)
read_db $::env(METAL_TIMING_DB)
read_scenes $corner
propagate_clocks
read_extracted_wires [file rootname $table] $corner
set side [dict get {slow max fast min} $corner]

set out [open $table w]
foreach mode {func shift} {
    set worst {}
    foreach path [find_timing_paths -scenes ${mode}_$corner -path_delay $side -group_path_count 10000000 \
                      -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
    if {[dict size $worst] == 0} {
        error "metal_timing: no timed endpoint in ${mode}_$corner"
    }
    dict for {name slack} $worst {
        puts $out [format "%s\t%s\t%.4f" $mode $name $slack]
    }
}
close $out

# func mode clock arrival, rise and fall, at every register and macro clock pin
set_mode func
set out [open [file rootname $table].arrival w]
puts $out "# func mode clock arrival in ns ($side), rise and fall, at every register and macro clock pin"
set clock_pins [all_registers -clock_pins]
if {[llength $clock_pins] == 0} {
    error "metal_timing: no register clock pin in func_$corner"
}
foreach pin $clock_pins {
    set rise [get_property $pin arrival_${side}_rise]
    set fall [get_property $pin arrival_${side}_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "metal_timing: [get_full_name $pin] has no clock arrival in func_$corner"
    }
    puts $out [format "%s\t%.5f\t%.5f" [get_full_name $pin] $rise $fall]
}
close $out

# endpoints among and in the fan-out of the changed nets' loads
if {[info exists ::env(METAL_NETS)] && $::env(METAL_NETS) ne ""} {
    set block [ord::get_db_block]
    set loads {}
    foreach name [read_names $::env(METAL_NETS)] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "metal_timing: no net $name"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [sta_pin $iterm]
            }
        }
    }
    # a load that is itself an endpoint (a register's data pin, say) is in no fan-out but its own
    set out [open [file rootname $table].cone w]
    foreach pin [concat $loads [get_fanout -from $loads -endpoints_only -flat]] {
        puts $out [get_full_name $pin]
    }
    close $out

    # Sinks of the changed clock nets. Their clock arrival moves, so every endpoint they capture at or launch from is
    # changed as well.
    set queue {}
    foreach name [read_names $::env(METAL_NETS)] {
        set net [$block findNet $name]
        if {[clock_driven $net]} {
            lappend queue $net
        }
    }
    set sinks [clock_sinks $queue]
    set clocked [sink_endpoints [dict keys $sinks]]
    set out [open [file rootname $table].clock w]
    puts -nonewline $out [join [lmap name [dict keys $clocked] {string cat $name \n}] ""]
    close $out
    puts "metal_timing: [dict size $sinks] sinks of changed clock nets, [dict size $clocked] pins they capture at or\
          launch to"

    # Nets whose coupling to a rerouted net differs from the release SPEF of the same corner and grade. Differences
    # of 0.01 fF and less count as equal, because two extractions of one database differ by up to 0.013 aF, and
    # 0.01 fF behind a 5 kOhm driver is 0.05 ps.
    set tolerance 1e-5
    set metal [read_names $::env(METAL_NETS)]
    set base [file tail [file rootname $table]]
    set release_spef [file join [file dirname $table] [regsub {^changed_} $base release_].spef]
    if {$release_spef eq "[file rootname $table].spef"} {
        error "metal_timing: $table is no changed table, so it has no release SPEF to compare with"
    }
    set before [spef_coupling $release_spef $metal 0]
    set after [spef_coupling [file rootname $table].spef $metal 1]
    set coupled {}
    foreach pair [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        lassign $pair name target
        if {$name in $metal} {
            continue
        }
        set change [expr {[coupling_of $after $pair] - [coupling_of $before $pair]}]
        if {abs($change) <= $tolerance} {
            continue
        }
        if {![dict exists $coupled $name] || abs($change) > abs([lindex [dict get $coupled $name] 0])} {
            dict set coupled $name [list $change $target]
        }
    }
    set out [open [file rootname $table].coupled_nets w]
    puts $out [format "# coupling to a rerouted net changed by more than %.3f fF" [expr {$tolerance * 1000}]]
    set drivers {}
    set clock_drivers {}
    set clock_nets {}
    foreach name [lsort [dict keys $coupled]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "metal_timing: no net $name, which the SPEF couples to a rerouted net"
        }
        lassign [dict get $coupled $name] change target
        set release_total 0.0
        set changed_total 0.0
        foreach other $metal {
            set release_total [expr {$release_total + [coupling_of $before [list $name $other]]}]
            set changed_total [expr {$changed_total + [coupling_of $after [list $name $other]]}]
        }
        if {[clock_driven $net]} {
            lappend clock_nets $net
            set kind clock
        } else {
            set kind data
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [sta_pin $iterm]
                if {$kind eq "clock"} {
                    lappend clock_drivers [sta_pin $iterm]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend drivers [get_ports [$bterm getName]]
            }
        }
        puts $out [format "%s\t%s\t%.4f\t%.4f\t%+.4f\t%s" $name $kind [expr {$release_total * 1000}] \
                       [expr {$changed_total * 1000}] [expr {$change * 1000}] $target]
    }
    close $out

    # The timing fan-out of each such net in either mode. It must stop at register clock pins, because a coupled
    # clock net counts only through the measured clock arrival below.
    set register_outputs {}
    foreach pin [all_registers -output_pins] {
        dict set register_outputs [get_full_name $pin] 1
    }
    set driver_names {}
    foreach pin $drivers {
        dict set driver_names [get_full_name $pin] 1
    }
    set endpoints {}
    if {[llength $drivers] > 0} {
        foreach mode {func shift} {
            set_mode $mode
            foreach pin [get_fanout -from $drivers -flat] {
                set name [get_full_name $pin]
                if {[dict exists $register_outputs $name] && ![dict exists $driver_names $name]} {
                    error "metal_timing: the fan-out of the coupled nets passes a register to $name in $mode mode"
                }
            }
            foreach pin [get_fanout -from $drivers -endpoints_only -flat] {
                dict set endpoints [get_full_name $pin] 1
            }
        }
        set_mode func
    }
    set release_arrivals [read_arrivals [file join [file dirname $table] [regsub {^changed_} $base release_].arrival]]
    set changed_arrivals [read_arrivals [file rootname $table].arrival]
    foreach name [dict keys $endpoints] {
        if {[dict exists $changed_arrivals $name]} {
            dict unset endpoints $name
        }
    }
    set data_count [dict size $endpoints]

    # Clock pins below the coupled clock nets whose arrival moved by more than 1 ps against the release. Below that
    # bound the launch and the capture clock together move a path by 2 ps at most, which the 5 ps bound on every
    # other endpoint still covers. The pins are found in the func mode fan-out rather than by the sink walk, which
    # stops at the clock muxes. A pin that the release table lacks counts as moved.
    set arrival_bound 0.001
    set sinks {}
    if {[llength $clock_drivers] > 0} {
        foreach pin [get_fanout -from $clock_drivers -flat] {
            set name [get_full_name $pin]
            if {[dict exists $changed_arrivals $name]} {
                set inst_name [get_full_name [get_cells -of_objects $pin]]
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} {
                    set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
                }
                dict lappend sinks $inst $name
            }
        }
    }
    set moved_sinks {}
    set out [open [file rootname $table].coupled_clock_pins w]
    puts $out [format "# clock arrival below a coupled clock net moved by more than %.1f ps" [expr {$arrival_bound * 1000}]]
    set moved_count 0
    dict for {inst pins} $sinks {
        foreach pin $pins {
            if {[dict exists $release_arrivals $pin] && [dict exists $changed_arrivals $pin]} {
                lassign [dict get $release_arrivals $pin] release_rise release_fall
                lassign [dict get $changed_arrivals $pin] changed_rise changed_fall
                set rise [expr {$changed_rise - $release_rise}]
                set fall [expr {$changed_fall - $release_fall}]
                set move [expr {abs($rise) >= abs($fall) ? $rise : $fall}]
                set shown [format "%.5f\t%.5f\t%+.5f" $release_rise $changed_rise $move]
            } else {
                set move inf
                set shown "none\tnone\tnone"
            }
            if {$move eq "inf" || abs($move) > $arrival_bound} {
                dict set moved_sinks $inst 1
                set kind moved
                incr moved_count
            } else {
                set kind held
            }
            puts $out "$pin\t$kind\t$shown"
        }
    }
    close $out
    if {[dict exists $sinks NULL]} {
        error "metal_timing: a register below a coupled clock net is not found in the database"
    }
    set clock_endpoints [sink_endpoints [dict keys $moved_sinks]]
    foreach name [dict keys $clock_endpoints] {
        dict set endpoints $name 1
    }
    set out [open [file rootname $table].coupled w]
    puts -nonewline $out [join [lmap name [lsort [dict keys $endpoints]] {string cat $name \n}] ""]
    close $out
    puts "metal_timing: [dict size $coupled] nets whose coupling to a rerouted net changed,\
          [llength $clock_nets] of them clock nets above [dict size $sinks] registers, $moved_count clock pins of them\
          moved by more than [format %.1f [expr {$arrival_bound * 1000}]] ps; $data_count pins in the data fan-out,\
          [dict size $endpoints] coupling-changed pins in all"
}
