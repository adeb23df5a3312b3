source [file join [file dirname [info script]] scenes.tcl]

# one corner a session, so that the forwarded clock's latency is not mixed between corners
set stage $::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)
set parasitics $::env(TIMING_PARASITICS)
read_db $build/$stage.odb
read_scenes $corner
propagate_clocks
switch $parasitics {
    placement { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    extracted {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $build/$stage.timing_$corner.spef
        read_spef $build/$stage.timing_$corner.spef
    }
    default { error "stage_timing: unknown parasitics $parasitics" }
}

set timing $build/$stage.timing_$corner.rpt
set out [open $timing w]
puts $out "$stage timing at the $corner corner, clocks propagated, wires from the $parasitics"
close $out

proc section {title args} {
    set out [open $::timing a]
    puts $out "\n== $title"
    close $out
    foreach command $args {
        uplevel #0 "$command >> $::timing"
    }
}

proc write_lines {lines} {
    set out [open $::timing a]
    puts $out [join $lines \n]
    close $out
}

set scenes [list func_$corner shift_$corner]
foreach scene $scenes {
    section "$scene worst slack by group" \
        "report_checks -scenes $scene -path_delay max -format slack_only -digits 3" \
        "report_checks -scenes $scene -path_delay min -format slack_only -digits 3"
}

# worst slack and total of the failing endpoints, by scene
set lines [list "" "== WNS and TNS"]
foreach scene $scenes {
    foreach side {max min} {
        set worst inf
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max 0.5] {
            set slack [get_property $path slack]
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        set word [expr {$side eq "max" ? "setup" : "hold"}]
        set shown [expr {$worst == inf ? "over 0.5" : [format %.3f $worst]}]
        lappend lines [format "%-12s %-5s  wns %9s  tns %9.3f  failing %d" $scene $word $shown $total $failing]
    }
}
write_lines $lines

# worst endpoints, with the SRAM inputs kept apart from the registers and ports (design review R10)
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *] -filter "direction == input"]
if {[llength $sram_inputs] == 0} {
    error "stage_timing: no SRAM input pins found"
}
set sram_pin [dict create]
foreach pin $sram_inputs {
    dict set sram_pin [get_full_name $pin] 1
}

# each group is searched past all of its SRAM pins, so that they cannot crowd the registers and ports out of the list
proc worst_endpoints {scene side kind count} {
    if {$kind eq "sram"} {
        set paths [find_timing_paths -scenes $scene -path_delay $side -to $::sram_inputs -group_path_count $count \
                       -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -scenes $scene -path_delay $side -endpoint_path_count 1 \
                       -group_path_count [expr {$count + [llength $::sram_inputs]}]]
    }
    set found {}
    foreach path $paths {
        set on_sram [dict exists $::sram_pin [get_full_name [get_property $path endpoint]]]
        if {$on_sram == ($kind eq "sram")} {
            lappend found [list [get_property $path slack] $path]
        }
    }
    return [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return none
    }
    return [get_name $clock]
}

proc path_lists {scene side} {
    set word [expr {$side eq "max" ? "setup" : "hold"}]
    foreach kind {sram other} {
        set title "$scene $word to [expr {$kind eq "sram" ? "SRAM inputs" : "registers and ports"}]"
        set entries [worst_endpoints $scene $side $kind $::path_count]
        set rows {}
        foreach entry $entries {
            set path [lindex $entry 1]
            set clock [clock_name [get_property $path endpoint_clock]]
            lappend rows [list [format %.3f [lindex $entry 0]] [get_full_name [get_property $path startpoint]] \
                              [get_full_name [get_property $path endpoint]] $clock]
        }
        set lines [list "" "== $title: $::path_count worst endpoints"]
        if {[llength $rows] == 0} {
            write_lines [list {*}$lines none "" "== $title: worst path" none]
            continue
        }
        set widths {5 10 8 5}
        foreach row $rows {
            set widths [lmap width $widths text $row {expr {max($width, [string length $text])}}]
        }
        set row_format "%[lindex $widths 0]s  %-[lindex $widths 1]s  %-[lindex $widths 2]s  %s"
        lappend lines [format $row_format slack startpoint endpoint clock]
        foreach row $rows {
            lappend lines [format $row_format {*}$row]
        }
        write_lines $lines
        set worst [get_property [lindex $entries 0 1] endpoint]
        section "$title: worst path" \
            [list report_checks -scenes $scene -path_delay $side -to $worst -format full_clock_expanded \
                 -fields {slew capacitance fanout} -digits 3]
    }
}

# setup at the slow corner, hold at every corner
set path_count 10
foreach scene $scenes {
    if {$corner eq "slow"} {
        path_lists $scene max
    }
    path_lists $scene min
}

# hold into the macro inputs, worst pin of each macro
set lines [list "" "== macro input hold (func_$corner)" [format "%-50s %8s  %s" macro slack pin]]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set worst [lindex [find_timing_paths -scenes func_$corner -path_delay min -to $pins -group_path_count 1] 0]
    if {$worst eq ""} {
        lappend lines [format "%-50s %8s" [$inst getName] "untimed"]
    } else {
        lappend lines [format "%-50s %8.3f  %s" [$inst getName] [get_property $worst slack] \
            [get_full_name [get_property $worst endpoint]]]
    }
}
write_lines $lines

# egress window: what is left of it on each side is the hold and the setup slack of each bit
set egress [get_ports {egr_data[*] egr_soc egr_valid}]
set lines [list "" "== egress window (func_$corner): hold slack, setup slack and their sum by bit"]
set worst_hold inf
set worst_setup inf
set narrowest inf
foreach port $egress {
    set late [lindex [find_timing_paths -scenes func_$corner -path_delay max -to $port] 0]
    set early [lindex [find_timing_paths -scenes func_$corner -path_delay min -to $port] 0]
    if {$late eq "" || $early eq ""} {
        error "stage_timing: [get_full_name $port] is not timed"
    }
    set hold [get_property $early slack]
    set setup [get_property $late slack]
    set worst_hold [expr {min($worst_hold, $hold)}]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set narrowest [expr {min($narrowest, $hold + $setup)}]
    lappend lines [format "%-14s %7.3f %7.3f %7.3f" [get_full_name $port] $hold $setup [expr {$hold + $setup}]]
}
lappend lines [format "%-14s %7.3f %7.3f %7.3f" worst $worst_hold $worst_setup $narrowest]
write_lines $lines
section "egress paths" \
    {report_checks -scenes func_$corner -path_delay max -to $egress -format full_clock_expanded} \
    {report_checks -scenes func_$corner -path_delay min -to $egress -format full_clock_expanded}

puts [exec cat $timing]
