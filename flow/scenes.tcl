source [file join [file dirname [info script]] setup.tcl]

# both modes at each corner, each mode from its own constraints
proc read_scenes {corners} {
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty $lib
        }
    }
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SDC_SHIFT)
    foreach corner $corners {
        foreach mode {func shift} {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
        }
    }
    source $::env(RC_SCRIPT)
}

proc corner_libs {corner} {
    set name [string toupper $corner]_LIBS
    if {![info exists ::env($name)]} {
        error "no libraries for the $corner corner: $name is not set"
    }
    return $::env($name)
}

# read again behind the tree, so that port budgets follow it
proc propagate_clocks {} {
    set ::clock_tree_built 1
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SDC_SHIFT)
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

proc scene_slack {scene side} {
    set worst ""
    foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

proc scene_tns {scene side} {
    set total 0.0
    foreach path [find_timing_paths -scenes $scene -path_delay $side -slack_max 0 -group_path_count 100000 \
                      -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
    }
    return [format %.3f $total]
}

proc slack_table {title} {
    set lines [list $title]
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        lappend lines [format "  %-11s setup %8s  tns %9s   hold %8s  tns %9s" $scene \
            [scene_slack $scene max] [scene_tns $scene max] [scene_slack $scene min] [scene_tns $scene min]]
    }
    return [join $lines \n]
}

# the worst endpoints of one scene and side, with their startpoints
proc worst_endpoints {scene side count} {
    set lines {}
    foreach path [find_timing_paths -scenes $scene -path_delay $side -slack_max 0 -group_path_count $count \
                      -endpoint_path_count 1] {
        lappend lines [format "    %8.3f  %s from %s" [get_property $path slack] \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
    return [join $lines \n]
}
