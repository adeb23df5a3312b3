source [file join [file dirname [info script]] setup.tcl]

open_stage 1_floorplan
set block [ord::get_db_block]

proc bus {name first last} {
    set bits {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend bits "$name\[$index\]"
    }
    return $bits
}

# pad order from the pad ring contract, first listed at the low end of west and north, the high end of east and south
set west [concat [bus ing_data 0 5] pad_vdd_west pad_vss_west [bus ing_data 6 11] rst_n pad_iovdd_west [bus ing_data 12 17]]
set north [concat ing_clk [bus ing_data 18 24] pad_vdd_north core_clk pad_vss_north [bus ing_data 25 31] \
    pad_iovss_north ing_soc ing_valid ing_ready]
set east [concat [bus egr_data 0 5] pad_vdd_east pad_vss_east [bus egr_data 6 11] scan_en pad_iovdd_east \
    pad_iovss_east [bus egr_data 12 17]]
set south [concat egr_clk [bus egr_data 18 24] pad_vdd_south pad_vss_south [bus egr_data 25 31] pad_iovdd_south \
    pad_iovss_south egr_soc egr_valid egr_ready test_mode]

set total [expr {[llength $west] + [llength $north] + [llength $east] + [llength $south]}]
if {$total != 90} {
    error "pads: $total pads in the order, 90 expected"
}

# ring rows: seal ring and bond pads take 140 um from the die edge
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

set pad_width 80
set placed {}
foreach {row names} [list IO_WEST $west IO_NORTH $north IO_EAST [lreverse $east] IO_SOUTH [lreverse $south]] {
    set box {}
    foreach candidate [$block getRows] {
        if {[$candidate getName] eq $row} {
            set box [$candidate getBBox]
        }
    }
    if {$row eq "IO_WEST" || $row eq "IO_EAST"} {
        set start [to_um [$box yMin]]
        set length [to_um [$box dy]]
    } else {
        set start [to_um [$box xMin]]
        set length [to_um [$box dx]]
    }

    # even pitch, so that an I/O filler stands between every two pads
    set count [llength $names]
    set pitch [expr {double($length) / $count}]
    if {$pitch < $pad_width + 2} {
        error "pads: $count pads do not fit $row ($length um)"
    }
    set index 0
    foreach name $names {
        if {[string match pad_* $name]} {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "pads: no supply pad $name"
            }
        } else {
            set inst [pad_of $name]
        }
        set location [expr {$start + round($index * $pitch + ($pitch - $pad_width) / 2)}]
        place_pad -row $row -location $location [$inst getName]
        lappend placed [$inst getName]
        incr index
    }
}

# every pad of the netlist has a place
foreach inst [$block getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]] && [lsearch -exact $placed [$inst getName]] < 0} {
        error "pads: [$inst getName] is not in the pad order"
    }
}

# supplies first, so that the rings made by abutment take these nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
        sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# bond pads outside the pads
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $placed
remove_io_rows

# A signal port is declared on Metal5 of its bond pad, the top signal layer, where the bond pad's via stack joins
# Metal2 to the TopMetal2 opening under one outline. Supply ports stay on TopMetal2, the top supply layer.
set signal_layer [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            if {$layer eq "TopMetal2"} {
                set layer_object $signal_layer
                incr moved
            } else {
                set layer_object [[ord::get_db_tech] findLayer $layer]
            }
            odb::dbBox_create $bpin $layer_object $x0 $y0 $x1 $y1
        }
        $bpin setPlacementStatus $status
    }
}
puts "pads: $moved signal ports declared on Metal5 of their bond pads"
if {$moved == 0} {
    error "pads: no signal port was found on a bond pad's TopMetal2"
}

global_connect

save_stage 2_pads
