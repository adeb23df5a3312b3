source [file join [file dirname [info script]] setup.tcl]

# a view read back as its user reads it, then held against the ports of the final database
set view $::env(HANDOFF_VIEW)
read_db $::env(HANDOFF_FINAL)/$top.odb
set block [ord::get_db_block]

set signals {}
set supplies {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        dict set supplies [$term getName] [$term getIoType]
    } else {
        dict set signals [$term getName] [string tolower [$term getIoType]]
    }
}

proc compare_ports {view expected found} {
    set missing {}
    set wrong {}
    dict for {name direction} $expected {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne $direction} {
            lappend wrong "$name [dict get $found $name] for $direction"
        }
    }
    set extra {}
    foreach name [dict keys $found] {
        if {![dict exists $expected $name]} {
            lappend extra $name
        }
    }
    if {[llength $missing] || [llength $wrong] || [llength $extra]} {
        error "handoff_read: ports of $view differ from the chip's:\
            [llength $missing] missing ([lrange $missing 0 4]), [llength $wrong] of the wrong direction\
            ([lrange $wrong 0 4]), [llength $extra] not in the chip ([lrange $extra 0 4])"
    }
}

switch [file extension $view] {
    .lef {
        if {[catch {read_lef -library $view} message]} {
            error "handoff_read: $view cannot be read: $message"
        }
        set master [[ord::get_db] findMaster $top]
        if {$master eq "NULL"} {
            error "handoff_read: $view holds no macro $top"
        }
        set die [$block getDieArea]
        if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
            error "handoff_read: $view gives $top [to_um [$master getWidth]] by [to_um [$master getHeight]] um,\
                the die is [to_um [$die dx]] by [to_um [$die dy]] um"
        }
        set found {}
        foreach mterm [$master getMTerms] {
            dict set found [$mterm getName] [string tolower [$mterm getIoType]]
        }
        compare_ports $view [dict merge $signals [dict map {name direction} $supplies {string tolower $direction}]] $found
        puts "handoff_read: $view gives $top [to_um [$master getWidth]] by [to_um [$master getHeight]] um with\
            [dict size $found] pins, as the chip has"
    }
    .lib {
        if {[catch {read_liberty $view} message]} {
            error "handoff_read: $view cannot be read: $message"
        }
        set cell [lindex [get_lib_cells */$top] 0]
        if {$cell eq ""} {
            error "handoff_read: $view holds no cell $top"
        }
        set found {}
        foreach pin [get_lib_pins -of_objects $cell] {
            dict set found [get_name $pin] [get_property $pin direction]
        }
        compare_ports $view $signals $found
        set arcs [llength [get_timing_edges -of_objects $cell]]
        if {$arcs == 0} {
            error "handoff_read: $view gives $top no timing arcs"
        }
        puts "handoff_read: $view gives $top [dict size $found] pins, as the chip has, and $arcs timing arc sets"
    }
    default {
        error "handoff_read: $view is neither LEF nor Liberty"
    }
}
