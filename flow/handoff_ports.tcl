# worst slack at each data port by clock and check, in the one scene that the session has
proc port_table {file} {
    set rows {}
    foreach port [all_inputs -no_clocks] {
        foreach clock [all_clocks] {
            foreach {side check} {max setup min hold} {
                set path [lindex [find_timing_paths -path_delay $side -from $port -to $clock -group_path_count 1] 0]
                if {$path ne ""} {
                    lappend rows [list [get_full_name $port] [get_name $clock] $check [get_property $path slack]]
                }
            }
        }
    }
    foreach port [all_outputs] {
        foreach clock [all_clocks] {
            foreach {side check} {max output_max min output_min} {
                set path [lindex [find_timing_paths -path_delay $side -from $clock -to $port -group_path_count 1] 0]
                if {$path ne ""} {
                    lappend rows [list [get_full_name $port] [get_name $clock] $check [get_property $path slack]]
                }
            }
        }
    }
    if {[llength $rows] == 0} {
        error "port_table: no port has a timed path"
    }
    set out [open $file w]
    foreach row [lsort -dictionary $rows] {
        puts $out [format "%s %s %s %.4f" {*}$row]
    }
    close $out
    puts "port_table: [llength $rows] port checks written to $file"
}
