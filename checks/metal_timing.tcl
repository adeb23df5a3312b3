source [file join [file dirname [info script]] .. flow scenes.tcl]
source [file join [file dirname [info script]] .. flow metal_common.tcl]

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

# endpoints in the fan-out of the changed nets' loads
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
                lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    set out [open [file rootname $table].cone w]
    foreach pin [get_fanout -from $loads -endpoints_only -flat] {
        puts $out [get_full_name $pin]
    }
    close $out
}
