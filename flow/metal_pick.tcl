source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] metal_common.tcl]

# trial change: one register's net in each unit cut by two spare inverters in series
set units $::env(METAL_TRIAL_UNITS)
set change_file $::env(METAL_CHANGE)
set min_setup 2.0
set min_hold 0.3
set min_apart 500.0

read_lefs
read_def $::env(METAL_START)
set block [ord::get_db_block]
read_scenes {slow fast}
propagate_clocks
read_extracted_wires [file rootname $change_file] {slow fast}

# free inverter pairs: both inputs still on the group's first low tie net, both outputs open
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_inv_0$} [$inst getName] -> index]} {
        continue
    }
    set second [$block findInst spare_${index}_inv_1]
    set tie [$block findNet spare_${index}_low0]
    if {$second eq "NULL" || $tie eq "NULL"} {
        continue
    }
    set free 1
    foreach gate [list $inst $second] {
        if {[[$gate findITerm A] getNet] ne $tie || [[$gate findITerm Y] getNet] ne "NULL"} {
            set free 0
        }
    }
    if {$free} {
        lappend groups [list $index {*}[inst_centre $inst]]
    }
}
puts "free inverter pairs: [llength $groups]"

# The outputs were left open, so the release's wires may run over them on Metal2, which the change cannot move. A pair
# is taken only if no other net's Metal1 or Metal2 comes within 0.2 um of either output pin.
set bucket [um 20]
set margin [um 0.2]
set pins {}
foreach group $groups {
    set index [lindex $group 0]
    foreach role {inv_0 inv_1} {
        set box [[[$block findInst spare_${index}_$role] findITerm Y] getBBox]
        set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
                      [expr {[$box yMax] + $margin}]]
        dict lappend pins "[expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]" [list $index {*}$area]
    }
}
set blocked {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
            continue
        }
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        for {set column [expr {($x0 - $margin) / $bucket}]} {$column <= ($x1 + $margin) / $bucket} {incr column} {
            for {set row [expr {($y0 - $margin) / $bucket}]} {$row <= ($y1 + $margin) / $bucket} {incr row} {
                if {![dict exists $pins "$column $row"]} {
                    continue
                }
                foreach pin [dict get $pins "$column $row"] {
                    lassign $pin index left bottom right top
                    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
                        dict set blocked $index 1
                    }
                }
            }
        }
    }
}
set groups [lmap group $groups {expr {[dict exists $blocked [lindex $group 0]] ? [continue] : $group}}]
puts "free inverter pairs with open outputs: [llength $groups]"

proc is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_*dfrbp* $master] && [$inst findITerm CLK] ne "NULL"}]
}

# scan, clock, reset and clock gate pins are left alone
proc plain_load {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match *gcp* [$master getName]] || [string match *dll* [$master getName]]} {
        return 0
    }
    return [expr {[[$iterm getMTerm] getName] ni {CLK SCD SCE RESET_B SET_B GATE}}]
}

# Nets from a register to one plain load. The next scan flip-flop's data pin may hang on the net as well, and stays
# on the register's side of the cut, so that the chain is not changed.
proc candidates {unit} {
    global block groups
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        if {[string match spare_* [$net getName]] || [llength [$net getITerms]] > 3} {
            continue
        }
        set first NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set first $iterm
            } elseif {[[$iterm getMTerm] getName] ne "SCD"} {
                lappend loads $iterm
            }
        }
        if {$first eq "NULL" || [llength $loads] != 1 || [[$first getMTerm] getName] ne "Q"} {
            continue
        }
        set second [lindex $loads 0]
        set driver [$first getInst]
        if {![string match $unit.* [$driver getName]] || [string match *sync* [$driver getName]]} {
            continue
        }
        if {![is_register $driver] || ![plain_load $second]} {
            continue
        }
        set from [inst_centre $driver]
        set to [inst_centre [$second getInst]]
        set best ""
        foreach group $groups {
            set point [lrange $group 1 2]
            set length [expr {[distance $from $point] + [distance $point $to]}]
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length [lindex $group 0]]
            }
        }
        lappend found [list {*}$best $net $first $second]
    }
    return [lsort -real -index 0 $found]
}

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Every path through the load must stay in the driver's clock, and the driver's own data must come from that clock,
# so that no synchronizer stage or crossing is cut.
proc same_clock {paths} {
    foreach path $paths {
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} {
            return 0
        }
    }
    return [expr {[llength $paths] > 0}]
}

proc timing_ok {driver load} {
    global min_setup min_hold
    set through [sta_pin $load]
    set data [sta::find_pin "[[$driver getInst] getName]/D"]
    if {$through eq "" || $data eq ""} {
        return ""
    }
    set setup inf
    set hold inf
    foreach mode {func shift} {
        foreach {corner side} {slow max fast min} {
            set paths [find_timing_paths -scenes ${mode}_$corner -path_delay $side -through $through \
                           -group_path_count 100 -endpoint_path_count 1]
            set incoming [find_timing_paths -scenes ${mode}_$corner -path_delay $side -to $data -group_path_count 100]
            if {$mode eq "func" && (![same_clock $paths] || ![same_clock $incoming])} {
                return ""
            }
            foreach path $paths {
                set slack [get_property $path slack]
                if {$side eq "max"} {
                    set setup [expr {min($setup, $slack)}]
                } else {
                    set hold [expr {min($hold, $slack)}]
                }
            }
        }
    }
    if {$setup == inf || $hold == inf || $setup <= $min_setup || $hold <= $min_hold} {
        return ""
    }
    return [list $setup $hold]
}

set picked {}
set used {}
set lines {}
foreach unit $units {
    set choice ""
    foreach candidate [candidates $unit] {
        lassign $candidate length index net driver load
        if {[lsearch -exact $used $index] >= 0} {
            continue
        }
        set point [inst_centre [$driver getInst]]
        set near 0
        foreach other $picked {
            if {[distance $point $other] < $min_apart} {
                set near 1
            }
        }
        if {$near} {
            continue
        }
        set slacks [timing_ok $driver $load]
        if {$slacks ne ""} {
            set choice [list $length $index $net $driver $load {*}$slacks]
            break
        }
    }
    if {$choice eq ""} {
        error "metal_pick: no net in $unit meets the bounds"
    }
    lassign $choice length index net driver load setup hold
    lappend picked [inst_centre [$driver getInst]]
    lappend used $index
    set load_name "[[$load getInst] getName] [[$load getMTerm] getName]"
    puts [format "%s: %s to %s through spare_%d, detour %.1f um, setup %.3f ns, hold %.3f ns" $unit [$net getName] \
              $load_name $index $length $setup $hold]
    lappend lines [format "# %s, setup %.3f ns at slow, hold %.3f ns at fast" $unit $setup $hold]
    lappend lines "spare_${index}_inv_0 A [$net getName]"
    lappend lines "spare_${index}_inv_0 Y spare_${index}_inv_0_Y"
    lappend lines "spare_${index}_inv_1 A spare_${index}_inv_0_Y"
    lappend lines "spare_${index}_inv_1 Y spare_${index}_inv_1_Y"
    lappend lines "$load_name spare_${index}_inv_1_Y"
}

set out [open $change_file w]
puts $out [join $lines \n]
close $out
