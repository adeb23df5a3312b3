source [file join [file dirname [info script]] .. flow scenes.tcl]

# one corner a session, with the parasitics extracted for that corner
set corner $::env(BANK_CORNER)
set side $::env(BANK_SIDE)
read_db $::env(BANK_ODB)
read_scenes $corner
propagate_clocks
read_spef $::env(BANK_SPEF)

# flip-flop data pins only: scan and reset pins, and the lockup latches, belong to other stages
proc flop_data {pin} {
    if {[get_property $pin lib_pin_name] ne "D"} {
        return 0
    }
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other lib_pin_name] eq "CLK"} {
            return 1
        }
    }
    return 0
}

proc worst {scene side args} {
    foreach path [find_timing_paths -scenes $scene -path_delay $side {*}$args -group_path_count 100000 \
                      -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_property $path endpoint]
        if {[flop_data $pin]} {
            return [format "%.3f %s" [get_property $path slack] [get_full_name $pin]]
        }
    }
    return "none -"
}

set scene func_$corner
set out [open $::env(BANK_REPORT) w]
for {set bank 0} {$bank < 8} {incr bank} {
    set inputs [get_cells [list "u_core.u_xbar.gen_bank\\\[$bank\\\].input_*" \
                            "u_core.u_xbar.input_valid\\\[$bank\\\]*"]]
    set outputs [get_cells "u_core.u_xbar.gen_bank\\\[$bank\\\].read_data*"]
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
        error "bank_timing: bank $bank has [llength $inputs] input and [llength $outputs] output registers"
    }
    puts $out "bank $bank request $side $scene [worst $scene $side -to $inputs]"
    puts $out "bank $bank return $side $scene [worst $scene $side -from $outputs]"
}
close $out
