source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] metal_common.tcl]
source [file join [file dirname [info script]] clock_paths.tcl]

# trial change: one register's net in each unit cut by two spare inverters in series, and one register copied
# into a spare flip-flop on a leaf of its clock gate's tree
set units $::env(METAL_TRIAL_UNITS)
set change_file $::env(METAL_CHANGE)
set min_setup 2.0
set min_hold 0.3
set min_apart 500.0
set max_detour 400.0
set copy_setup 1.0
set copy_hold 0.3
set copy_reach 200.0
set leaf_fanout 8

read_lefs
read_def $::env(METAL_START)
set block [ord::get_db_block]
read_scenes {slow fast}
propagate_clocks
read_extracted_wires [file rootname $change_file] {slow fast}

# group kinds from the placement report; groups added after legalization are in no channel
set kinds {}
set report [open $::env(METAL_GROUPS)]
foreach line [split [read $report] \n] {
    if {[regexp {^\s+spare_(\d+)\s+(\S+)\s+[-\d.]+\s+[-\d.]+\s*$} $line -> index kind]} {
        dict set kinds $index $kind
    }
}
close $report
if {[dict size $kinds] == 0} {
    error "metal_pick: $::env(METAL_GROUPS) lists no spare group"
}
dict for {index kind} $kinds {
    set inst [$block findInst spare_${index}_inv_0]
    if {$inst eq "NULL"} {
        error "metal_pick: spare_$index of $::env(METAL_GROUPS) is not in the layout"
    }
}
set channels [llength [lsearch -all [dict values $kinds] channel]]
puts "spare groups: [dict size $kinds], $channels in the SRAM channels"

proc channel_group {index} {
    return [expr {[dict exists $::kinds $index] && [dict get $::kinds $index] eq "channel"}]
}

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

# free flip-flops: CLK and D on the group's first high tie net, RESET_B on its second low one, Q open
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_flop_\d$} [$inst getName] -> index]} {
        continue
    }
    set high [$block findNet spare_${index}_high0]
    set low [$block findNet spare_${index}_low1]
    set pins {}
    foreach pin {CLK D RESET_B Q} {
        set iterm [$inst findITerm $pin]
        dict set pins $pin [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [$iterm getNet]}]
    }
    if {$high ne "NULL" && $low ne "NULL" && [dict get $pins CLK] eq $high && [dict get $pins D] eq $high
            && [dict get $pins RESET_B] eq $low && [dict get $pins Q] eq ""} {
        lappend flops [list $index {*}[inst_centre $inst] $inst]
    }
}
puts "free inverter pairs: [llength $groups], free flip-flops: [llength $flops]"

# The outputs were left open, so the release's wires may run over them on Metal2, which the change cannot move. A pair
# or flip-flop is taken only if no other net's Metal1 or Metal2 comes within 0.2 um of its output pins.
set bucket [um 20]
set margin [um 0.2]
set pins {}
proc add_pin {key iterm} {
    global pins bucket margin
    set box [$iterm getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
                  [expr {[$box yMax] + $margin}]]
    dict lappend pins "[expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]" [list $key {*}$area]
}
foreach group $groups {
    set index [lindex $group 0]
    foreach role {inv_0 inv_1} {
        add_pin "inv $index" [[$block findInst spare_${index}_$role] findITerm Y]
    }
}
foreach flop $flops {
    add_pin "flop [[lindex $flop 3] getName]" [[lindex $flop 3] findITerm Q]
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
                    lassign $pin key left bottom right top
                    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
                        dict set blocked $key 1
                    }
                }
            }
        }
    }
}
set groups [lmap group $groups {expr {[dict exists $blocked "inv [lindex $group 0]"] ? [continue] : $group}}]
set flops [lmap flop $flops {expr {[dict exists $blocked "flop [[lindex $flop 3] getName]"] ? [continue] : $flop}}]
set clear_channels [llength [lmap group $groups {expr {[channel_group [lindex $group 0]] ? 1 : [continue]}}]]
set clear_flop_channels [llength [lmap flop $flops {expr {[channel_group [lindex $flop 0]] ? 1 : [continue]}}]]
puts "free inverter pairs with open outputs: [llength $groups], $clear_channels in the SRAM channels"
puts "free flip-flops with open outputs: [llength $flops], $clear_flop_channels in the SRAM channels"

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
proc candidates {unit only_channels} {
    global block groups used max_detour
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
            if {($only_channels && ![channel_group [lindex $group 0]]) || [lindex $group 0] in $used} {
                continue
            }
            set point [lrange $group 1 2]
            set length [expr {[distance $from $point] + [distance $point $to]}]
            if {$length <= $max_detour && ($best eq "" || $length < [lindex $best 0])} {
                set best [list $length [lindex $group 0]]
            }
        }
        if {$best ne ""} {
            lappend found [list {*}$best $net $first $second]
        }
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

# worst setup at slow and hold at fast of the paths into the register's data pin and through the given loads, or ""
# if a path leaves the register's clock
proc path_slacks {driver loads} {
    set data [sta::find_pin "[[$driver getInst] getName]/D"]
    set through [lmap load $loads {sta_pin $load}]
    if {$data eq "" || "" in $through} {
        return ""
    }
    set slacks [dict create in_max inf in_min inf out_max inf out_min inf]
    foreach mode {func shift} {
        foreach {corner side} {slow max fast min} {
            set paths [find_timing_paths -scenes ${mode}_$corner -path_delay $side -through $through \
                           -group_path_count 100 -endpoint_path_count 1]
            set incoming [find_timing_paths -scenes ${mode}_$corner -path_delay $side -to $data -group_path_count 100]
            if {$mode eq "func" && (![same_clock $paths] || ![same_clock $incoming])} {
                return ""
            }
            foreach {direction list} [list out $paths in $incoming] {
                foreach path $list {
                    set key ${direction}_$side
                    dict set slacks $key [expr {min([dict get $slacks $key], [get_property $path slack])}]
                }
            }
        }
    }
    return $slacks
}

proc timing_ok {driver load} {
    global min_setup min_hold
    set slacks [path_slacks $driver [list $load]]
    if {$slacks eq ""} {
        return ""
    }
    set setup [dict get $slacks out_max]
    set hold [dict get $slacks out_min]
    if {$setup == inf || $hold == inf || $setup <= $min_setup || $hold <= $min_hold} {
        return ""
    }
    return [list $setup $hold]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc inverting {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# innermost clock gate above a clock net through buffers and inverters, with the number of inversions between them
# taken modulo two, or "" if the root or another cell comes first
set gate_of {}
proc gate_above {net} {
    global gate_of
    if {[dict exists $gate_of $net]} {
        return [dict get $gate_of $net]
    }
    set result ""
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            set result [list $inst 0]
        } elseif {[tree_cell $inst]} {
            set input [clock_input $inst]
            if {$input ne "NULL"} {
                set above [gate_above [$input getNet]]
                if {$above ne ""} {
                    set result [list [lindex $above 0] [expr {([lindex $above 1] + [inverting $inst]) % 2}]]
                }
            }
        }
    }
    dict set gate_of $net $result
    return $result
}

# leaf nets of a gate: nets below its output through buffers and inverters, before any further gate, that drive
# register clock pins, with their inversions modulo two and their loads
proc leaf_nets {gate} {
    set found {}
    set queue [list [list [[$gate findITerm GCLK] getNet] 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net parity
        set registers 0
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            } elseif {[tree_cell $inst] && [output_of $inst] ne "NULL" && [[output_of $inst] getNet] ne "NULL"} {
                lappend queue [list [[output_of $inst] getNet] [expr {($parity + [inverting $inst]) % 2}]]
            }
        }
        if {$registers > 0} {
            lappend found [list $net $parity $loads]
        }
    }
    return $found
}

# clock arrival of a net's first register sink, latest at slow and earliest at fast
proc sink_arrival {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
            return [list [latency $iterm] [fast_latency $iterm]]
        }
    }
    error "metal_pick: [$net getName] drives no register clock pin"
}

# A copy register R behind a unit clock gate G gets a spare flip-flop S clocked from a leaf net L of G with room
# under the fanout limit, on the same clock edge, with R's data and reset, and takes part of R's plain Q loads. S's
# clock arrives where L's registers see it, so R's slacks are shifted by the arrival difference before the bounds.
proc copy_registers {} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![is_register $inst] || [string match spare_* $name] || [string match *sync* $name]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL" && [gate_above $clock] ne ""} {
            lappend found $inst
        }
    }
    return $found
}

proc tie_driven {net} {
    set driver [driver_of $net]
    return [expr {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc copy_check {register} {
    global block flops used copy_reach leaf_fanout copy_setup copy_hold
    set reset [[$register findITerm RESET_B] getNet]
    set data [[$register findITerm D] getNet]
    set output [[$register findITerm Q] getNet]
    set scan [$register findITerm SCD]
    if {$reset eq "NULL" || [tie_driven $reset]} {
        return [list reason "reset not driven by logic"]
    }
    if {$data eq "NULL" || [tie_driven $data] || ($scan ne "NULL" && $data eq [$scan getNet])} {
        return [list reason "data not functional"]
    }
    foreach net [list $data $reset] {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1 >= $leaf_fanout} {
            return [list reason "data or reset net at the fanout limit"]
        }
    }
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
        return [list reason "Q drives a port or nothing"]
    }
    set plain [lmap iterm [$output getITerms] {expr {![$iterm isOutputSignal] && [plain_load $iterm] ? $iterm : [continue]}}]
    if {[llength $plain] < 2} {
        return [list reason "fewer than two plain Q loads"]
    }
    lassign [gate_above [[$register findITerm CLK] getNet]] gate parity
    # the budget of a spare's clock connection: a leaf driver of sg13g2_buf_2 or larger
    set leaves [lmap leaf [leaf_nets $gate] {
        set driver [[[driver_of [lindex $leaf 0]] getInst] getMaster]
        expr {[lindex $leaf 1] == $parity && [lindex $leaf 2] < $leaf_fanout
              && [regexp {^sg13g2_buf_(2|4|8|16)$} [$driver getName]] ? $leaf : [continue]}
    }]
    if {[llength $leaves] == 0} {
        return [list reason "no leaf net of its gate has room"]
    }
    set point [inst_centre $register]
    set best ""
    foreach leaf $leaves {
        set from [inst_centre [[driver_of [lindex $leaf 0]] getInst]]
        foreach flop $flops {
            lassign $flop index x y spare
            if {[lsearch -exact $used $index] >= 0} {
                continue
            }
            set reach [distance $from [list $x $y]]
            if {$reach > $copy_reach} {
                continue
            }
            set length [expr {$reach + [distance $point [list $x $y]]}]
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length $reach $leaf $flop]
            }
        }
    }
    if {$best eq ""} {
        return [list reason "no free spare flip-flop within $copy_reach um of a leaf net with room"]
    }
    lassign $best length reach leaf flop
    set spare [lindex $flop 3]
    set plain [lsort -real -index 0 [lmap iterm $plain {list [distance [lrange $flop 1 2] [inst_centre [$iterm getInst]]] $iterm}]]
    set moved [lmap item [lrange $plain 0 [expr {[llength $plain] / 2 - 1}]] {lindex $item 1}]
    set slacks [path_slacks [$register findITerm Q] $moved]
    if {$slacks eq ""} {
        return [list reason "a path leaves the register's clock"]
    }
    lassign [sink_arrival [lindex $leaf 0]] leaf_slow leaf_fast
    set shift_slow [expr {$leaf_slow - [latency [$register findITerm CLK]]}]
    set shift_fast [expr {$leaf_fast - [fast_latency [$register findITerm CLK]]}]
    set setup [expr {min([dict get $slacks in_max] + $shift_slow, [dict get $slacks out_max] - $shift_slow)}]
    set hold [expr {min([dict get $slacks in_min] - $shift_fast, [dict get $slacks out_min] + $shift_fast)}]
    if {$setup == inf || $hold == inf} {
        return [list reason "a path is not timed"]
    }
    if {$setup <= $copy_setup || $hold <= $copy_hold} {
        return [list reason "slack under the bounds"]
    }
    return [list choice [dict create register $register gate $gate leaf $leaf spare $spare index [lindex $flop 0] \
        reach $reach length $length moved $moved loads [llength $plain] setup $setup hold $hold \
        shift_slow $shift_slow shift_fast $shift_fast slacks $slacks]]
}

set picked {}
set used {}
set lines {}

# Inverter cuts, one of them through an SRAM channel group. The detour is bounded, since a cut through a channel
# group 848 um away ran beside bank read data wires and moved setup endpoints outside the cones by up to 54 ps.
set need_channel 1
foreach unit $units {
    set choice ""
    foreach only_channels [expr {$need_channel ? {1 0} : {0}}] {
        foreach candidate [candidates $unit $only_channels] {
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
        if {$choice ne ""} {
            break
        }
    }
    if {$choice eq ""} {
        error "metal_pick: no net in $unit meets the bounds"
    }
    lassign $choice length index net driver load setup hold
    if {[channel_group $index]} {
        set need_channel 0
    }
    lappend picked [inst_centre [$driver getInst]]
    lappend used $index
    set load_name "[[$load getInst] getName] [[$load getMTerm] getName]"
    set kind [dict get $kinds $index]
    puts [format "%s: %s to %s through spare_%d (%s group), detour %.1f um, setup %.3f ns, hold %.3f ns" $unit \
              [$net getName] $load_name $index $kind $length $setup $hold]
    lappend lines [format "# %s through spare_%d (%s group), detour %.1f um, setup %.3f ns at slow, hold %.3f ns at fast" \
                       $unit $index $kind $length $setup $hold]
    lappend lines "spare_${index}_inv_0 A [$net getName]"
    lappend lines "spare_${index}_inv_0 Y spare_${index}_inv_0_Y"
    lappend lines "spare_${index}_inv_1 A spare_${index}_inv_0_Y"
    lappend lines "spare_${index}_inv_1 Y spare_${index}_inv_1_Y"
    lappend lines "$load_name spare_${index}_inv_1_Y"
}
# The copy after the cuts, nearest its spare flip-flop. Taken first from an SRAM channel group on the first trial,
# the copy's leaf net ran 195 um into the channel and its Q net beside a bank's read data wires, weak drivers on long
# runs, and moved 240 setup endpoints outside the cones by up to 72 ps; so the channel is left to an inverter cut.
set registers [copy_registers]
puts "registers behind a unit clock gate: [llength $registers]"
set copy ""
set tried 0
set reasons {}
set ranked {}
foreach register $registers {
    set point [inst_centre $register]
    set nearest ""
    foreach flop $flops {
        set length [distance $point [lrange $flop 1 2]]
        if {$nearest eq "" || $length < $nearest} {
            set nearest $length
        }
    }
    if {$nearest ne "" && $nearest <= 2 * $copy_reach} {
        lappend ranked [list $nearest $register]
    }
}
foreach item [lsort -real -index 0 $ranked] {
    incr tried
    lassign [copy_check [lindex $item 1]] kind result
    if {$kind eq "choice"} {
        set copy $result
        break
    }
    dict incr reasons $result
}
set summary [join [lmap {reason count} $reasons {string cat "$count $reason"}] ", "]
puts "copy candidates tried: $tried[expr {$summary eq "" ? "" : ", failed: $summary"}]"
if {$copy eq ""} {
    error "metal_pick: no register behind a clock gate can be copied into a spare flip-flop"
}

dict with copy {
    set spare_name [$spare getName]
    set register_name [$register getName]
    lassign $leaf leaf_net parity leaf_loads
    set kind [dict get $kinds $index]
    lappend used $index
    lappend picked [inst_centre $register]
    puts [format "copy: %s into %s (%s group), gate %s, leaf %s with %d loads %.1f um from the spare, %d of %d\
        plain Q loads moved, setup %.3f ns, hold %.3f ns" $register_name $spare_name $kind [$gate getName] \
        [$leaf_net getName] $leaf_loads $reach [llength $moved] $loads $setup $hold]
    lappend lines [format "# copy of %s in %s (%s group), clock gate %s, leaf net %s with %d loads, its driver %.1f um\
        away" $register_name $spare_name $kind [$gate getName] [$leaf_net getName] $leaf_loads $reach]
    lappend lines [format "# setup %.3f ns at slow, hold %.3f ns at fast, with the leaf's clock %+.3f ns at slow and\
        %+.3f ns at fast from the register's" $setup $hold $shift_slow $shift_fast]
    lappend lines [format "# %d copy candidates tried%s" $tried [expr {$summary eq "" ? "" : ", failed: $summary"}]]
    lappend lines "$spare_name CLK [$leaf_net getName]"
    lappend lines "$spare_name D [[[$register findITerm D] getNet] getName]"
    lappend lines "$spare_name RESET_B [[[$register findITerm RESET_B] getNet] getName]"
    lappend lines "$spare_name Q ${spare_name}_Q"
    foreach iterm $moved {
        lappend lines "[[$iterm getInst] getName] [[$iterm getMTerm] getName] ${spare_name}_Q"
    }
}

if {$need_channel} {
    error "metal_pick: no change of the trial could use an SRAM channel group"
}

set out [open $change_file w]
puts $out [join $lines \n]
close $out
