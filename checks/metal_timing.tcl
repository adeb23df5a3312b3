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

# every pin that the sinks of the given clock nets capture at or launch to, the sinks found below the nets through
# buffers, inverters and clock gates
proc clock_sink_pins {queue} {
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
                dict set sinks $inst 1
            }
        }
    }
    set clocked {}
    set outputs {}
    foreach inst [dict keys $sinks] {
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
    return [list [dict size $sinks] $clocked]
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
    lassign [clock_sink_pins $queue] sink_count clocked
    set out [open [file rootname $table].clock w]
    puts -nonewline $out [join [lmap name [dict keys $clocked] {string cat $name \n}] ""]
    close $out
    puts "metal_timing: $sink_count sinks of changed clock nets, [dict size $clocked] pins they capture at or launch to"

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

    # the timing fan-out of each such net in either mode, and what the sinks of coupled clock nets capture or launch
    set endpoints {}
    if {[llength $drivers] > 0} {
        foreach mode {func shift} {
            set_mode $mode
            foreach pin [get_fanout -from $drivers -endpoints_only -flat] {
                dict set endpoints [get_full_name $pin] 1
            }
        }
        set_mode func
    }
    lassign [clock_sink_pins $clock_nets] coupled_sinks clock_endpoints
    foreach name [dict keys $clock_endpoints] {
        dict set endpoints $name 1
    }
    set out [open [file rootname $table].coupled w]
    puts -nonewline $out [join [lmap name [lsort [dict keys $endpoints]] {string cat $name \n}] ""]
    close $out
    puts "metal_timing: [dict size $coupled] nets whose coupling to a rerouted net changed,\
          [llength $clock_nets] of them clock nets with $coupled_sinks sinks,\
          [dict size $endpoints] pins in their fan-out"
}
