source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] metal_common.tcl]

set work $::env(METAL_DIR)
read_lefs
read_def $::env(METAL_START)
set block [ord::get_db_block]

# reconnections, with each pin's old and new net counted as changed
set changed {}
foreach change [read_change $::env(METAL_CHANGE)] {
    lassign $change inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal_change: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        error "metal_change: $inst_name has no signal pin $pin_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "metal_change: $net_name is a supply net"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed $net_name 1

    # every tie net of a spare group that the change uses is routed again, because the release leaves a group's own
    # tie wiring free to pass within the spacing of its pins
    if {[regexp {^spare_(\d+)_} $inst_name -> group]} {
        foreach tie {low0 low1 high0 high1} {
            if {[$block findNet spare_${group}_$tie] ne "NULL"} {
                dict set changed spare_${group}_$tie 1
            }
        }
    }
}

# one driver on every changed net that has loads
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set drivers [llength [$net getBTerms]]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$loads > 0 && $drivers != 1} {
        error "metal_change: $name has $drivers drivers for $loads loads"
    }
    if {$loads == 0 && $drivers > 0 && [llength [$net getITerms]] > 0} {
        puts "metal_change: $name is left without loads"
    }
}

# The changed nets lose their wires, to be routed again. The route stage writes nets.txt from this list, with the
# tie nets of any group whose spare diode it joins.
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set out [open $work/change_nets.txt w]
puts $out [join [lsort [dict keys $changed]] \n]
close $out
write_def $work/patched.def
puts "metal_change: [llength [read_change $::env(METAL_CHANGE)]] reconnections, [dict size $changed] nets changed"
