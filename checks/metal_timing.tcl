source [file join [file dirname [info script]] .. flow scenes.tcl]
source [file join [file dirname [info script]] .. flow metal_common.tcl]

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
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

    # Sinks of the changed clock nets, found below them through buffers, inverters and clock gates. Their clock
    # arrival moves, so every endpoint they capture at or launch from is changed as well.
    set sinks {}
    set queue {}
    foreach name [read_names $::env(METAL_NETS)] {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [llength [get_property [sta_pin $iterm] clocks]] > 0} {
                lappend queue $net
            }
        }
    }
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
    set out [open [file rootname $table].clock w]
    puts -nonewline $out [join [lmap name [dict keys $clocked] {string cat $name \n}] ""]
    close $out
    puts "metal_timing: [dict size $sinks] sinks of changed clock nets, [dict size $clocked] pins they capture at or launch to"
}
