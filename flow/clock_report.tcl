source [file join [file dirname [info script]] scenes.tcl]

# one corner and one mode a session, as the timer gives arrivals by pin over all that is loaded
set stage $::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set parasitics $::env(TIMING_PARASITICS)
read_db $build/$stage.odb
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc [dict get [dict create func $::env(SDC_FILE) shift $::env(SDC_SHIFT)] $mode]
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
switch $parasitics {
    placement { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    extracted {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $build/$stage.clocks_${mode}_$corner.spef
        read_spef $build/$stage.clocks_${mode}_$corner.spef
    }
    default { error "clock_report: unknown parasitics $parasitics" }
}
set report_file $build/$stage.clocks_${mode}_$corner.rpt
set out [open $report_file w]
puts $out "$stage clock arrivals in $mode at the $corner corner, wires from the $parasitics (ns)"

# registers on port paths: those that capture from an input or launch to an output, clock ports aside
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports [get_full_name $port]] < 0} {
        lappend inputs $port
    }
}
set at_ports {}
foreach path [concat [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] \
                  [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1]] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[get_property $pin direction] ne "internal" && ![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
            dict set at_ports [get_full_name $cell] 1
        }
    }
}

# arrival at every register clock pin, by clock
set sinks [dict create]
set slews [dict create]
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    set name [get_property $clocks name]
    dict lappend sinks $name [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
    dict lappend slews $name [get_property $pin slew_max_rise]
}
if {[dict size $sinks] == 0} {
    error "clock_report: no register is clocked in mode $mode"
}

puts $out [format "%-10s %7s %8s %8s %8s %8s %8s %10s %10s" clock sinks min mean max skew slew "port regs" "port off"]
dict for {name list} $sinks {
    set arrivals [lmap entry $list {lindex $entry 1}]
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
    }
    set mean [expr {$total / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set port_count 0
    set port_off 0.0
    set port_pin ""
    foreach entry $list {
        lassign $entry pin arrival
        if {[dict exists $at_ports [string range $pin 0 [string last / $pin]-1]]} {
            incr port_count
            if {abs($arrival - $mean) > $port_off} {
                set port_off [expr {abs($arrival - $mean)}]
                set port_pin $pin
            }
        }
    }
    puts $out [format "%-10s %7d %8.3f %8.3f %8.3f %8.3f %8.3f %10d %10.3f  %s" $name [llength $arrivals] $low $mean \
        $high [expr {$high - $low}] [tcl::mathfunc::max {*}[dict get $slews $name]] $port_count $port_off $port_pin]
}

close $out
puts [exec cat $report_file]
