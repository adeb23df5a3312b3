source [file join [file dirname [info script]] setup.tcl]

open_stage 2_pads
set block [ord::get_db_block]

# macros by master, in instance name order
set banks [macros_of RM_IHPSG13_1P_1024x64_c2_bm_bist]
set table [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set narrow [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
if {[llength $table] != 1 || ![string match *u_conn* [[lindex $table 0] getName]] || [llength $banks] != 8
    || [llength $narrow] != 2} {
    error "macros: expected one connection table, 8 banks and 2 leaf tables"
}
set table [lindex $table 0]
set wide [concat $banks [list $table]]

set core [$block getCoreArea]
set left [to_um [$core xMin]]
set bottom [to_um [$core yMin]]
set right [to_um [$core xMax]]
set top [to_um [$core yMax]]
set width [to_um [[[lindex $banks 0] getMaster] getWidth]]
set height [to_um [[[lindex $banks 0] getMaster] getHeight]]
set leaf_width [to_um [[[lindex $narrow 0] getMaster] getWidth]]
set channel $::env(CHANNEL)
set halo $::env(HALO)

# origins on the site and row grid, which is on the manufacturing grid too
proc place {inst x y orient} {
    set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
    set y [expr {floor($y / 3.78 + 1e-6) * 3.78}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# bank band across the middle: banks 0 to 3 west, 4 to 7 east, top to bottom. Pairs face each other across a
# channel (upper one R0 with its pins down, lower one MX with its pins up), and the inner two sit back to back.
set band [expr {4 * $height + 2 * $channel + 2 * $halo}]
set band_top [expr {($bottom + $top + $band) / 2}]
set rows [list \
    [list [expr {$band_top - $height}] R0] \
    [list [expr {$band_top - 2 * $height - $channel}] MX] \
    [list [expr {$band_top - 3 * $height - $channel - 2 * $halo}] R0] \
    [list [expr {$band_top - 4 * $height - 2 * $channel - 2 * $halo}] MX]]
foreach bank $banks index {0 1 2 3 4 5 6 7} {
    set x [expr {$index < 4 ? $left : $right - $width}]
    lassign [lindex $rows [expr {$index % 4}]] y orient
    place $bank $x $y $orient
}

# connection table in the north-west corner with its pins down, leaf tables in the south-east with theirs up
place $table $left [expr {$top - [to_um [[$table getMaster] getHeight]]}] R0
place [lindex $narrow 1] [expr {$right - $leaf_width}] $bottom MX
place [lindex $narrow 0] [expr {$right - 2 * $leaf_width - 2 * $halo}] $bottom MX

# halos keep the cells off the macro edges
set macros [concat $wide $narrow]
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - [um $halo]}] [expr {[$box yMin] - [um $halo]}] \
        [expr {[$box xMax] + [um $halo]}] [expr {[$box yMax] + [um $halo]}]
}

# soft blockages over gaps too narrow for useful logic, between macros or against the core edge
set narrow_gap [um 60]
set edges [list [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]] [list [$core xMax] [$core yMin] [$core xMax] [$core yMax]] \
    [list [$core xMin] [$core yMin] [$core xMax] [$core yMin]] [list [$core xMin] [$core yMax] [$core xMax] [$core yMax]]]
set boxes $edges
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set soft 0
for {set first 0} {$first < [llength $boxes]} {incr first} {
    for {set second [expr {max($first + 1, [llength $edges])}]} {$second < [llength $boxes]} {incr second} {
        lassign [lindex $boxes $first] ax0 ay0 ax1 ay1
        lassign [lindex $boxes $second] bx0 by0 bx1 by1
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set span_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set span_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$gap_x > 0 && $gap_x < $narrow_gap && $span_y > 0} {
            set blockage [odb::dbBlockage_create $block [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] \
                [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
            $blockage setSoft
            incr soft
        } elseif {$gap_y > 0 && $gap_y < $narrow_gap && $span_x > 0} {
            set blockage [odb::dbBlockage_create $block [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] \
                [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
            $blockage setSoft
            incr soft
        }
    }
}

set report [open $build/3_macros.rpt w]
foreach inst $macros {
    set box [$inst getBBox]
    puts $report [format "%-55s %-3s %9.2f %9.2f" [$inst getName] [$inst getOrient] [to_um [$box xMin]] [to_um [$box yMin]]]
}
puts $report "soft blockages: $soft"
close $report
puts [exec cat $build/3_macros.rpt]

save_stage 3_macros
