# spare group: role, master, and the tie net of each input pin. A tie cell drives at most the kit's fanout of 8.
set spare_group {
    inv_0     sg13g2_inv_1     {A low0}
    inv_1     sg13g2_inv_1     {A low0}
    nor2_0    sg13g2_nor2_1    {A low0 B low0}
    nor2_1    sg13g2_nor2_1    {A low0 B low0}
    xor2      sg13g2_xor2_1    {A low0 B low0}
    mux2_0    sg13g2_mux2_1    {A0 low1 A1 low1 S low1}
    mux2_1    sg13g2_mux2_1    {A0 low1 A1 low1 S low1}
    flop_0    sg13g2_dfrbpq_1  {D high0 CLK high0 RESET_B low1}
    flop_1    sg13g2_dfrbpq_1  {D high0 CLK high0 RESET_B low1}
    nand2_0   sg13g2_nand2_1   {A high0 B high0}
    nand2_1   sg13g2_nand2_1   {A high1 B high1}
    a21oi     sg13g2_a21oi_1   {A1 high1 A2 high1 B1 high1}
    o21ai     sg13g2_o21ai_1   {A1 high0 A2 high0 B1 high1}
    diode_0   sg13g2_antennanp {}
    diode_1   sg13g2_antennanp {}
    tie_low0  sg13g2_tielo     {}
    tie_low1  sg13g2_tielo     {}
    tie_high0 sg13g2_tiehi     {}
    tie_high1 sg13g2_tiehi     {}
}
set spare_ties {low0 tie_low0 L_LO low1 tie_low1 L_LO high0 tie_high0 L_HI high1 tie_high1 L_HI}

# the group's cells in two rows, each flip-flop in the middle of its row
set spare_rows {
    {inv_0 nor2_0 nor2_1 mux2_0 flop_0 xor2 tie_low0 tie_high0 diode_0}
    {inv_1 nand2_0 nand2_1 mux2_1 flop_1 a21oi o21ai tie_low1 tie_high1 diode_1}
}

proc spare_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the clock net that a group's flip-flops take: the core clock pad's net, or the fabric clock multiplexer's output
proc spare_clock_nets {} {
    set core [[[pad_of core_clk] findITerm p2c] getNet]
    set ingress [[[pad_of ing_clk] findITerm p2c] getNet]
    set fabric NULL
    foreach iterm [$ingress getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
            set fabric [[$inst findITerm X] getNet]
        }
    }
    if {$fabric eq "NULL"} {
        error "spares: ing_clk reaches no clock multiplexer"
    }
    return [dict create core $core fabric $fabric]
}

# clock of a register, traced back through buffers, inverters and clock gates
proc spare_clock_of {net roots} {
    for {set depth 0} {$depth < 32} {incr depth} {
        dict for {clock root} $roots {
            if {$net eq $root} {
                return $clock
            }
        }
        set driver [spare_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *gcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# centres of the design's registers by clock, in um
proc spare_registers {roots} {
    set found [dict create core {} fabric {}]
    foreach inst [[ord::get_db_block] getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [string match spare_* [$inst getName]] || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        if {[[$inst getMaster] getType] ne "CORE" || [string match *gcp* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [spare_clock_of [$clock_pin getNet] $roots]
        if {$clock eq ""} {
            error "spares: no clock found for register [$inst getName]"
        }
        set box [$inst getBBox]
        dict lappend found $clock [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    return $found
}

# The group's cells go on the two rows nearest its point, abutted from the left, on the site grid. A fixed group
# stands where it is put; a placed one is legalized with the other cells.
proc spare_insert {index x y status} {
    global spare_group spare_ties spare_rows
    set block [ord::get_db_block]
    set db [ord::get_db]
    set name "spare_$index"

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= [um $x] && [um $x] <= [$box xMax]} {
            lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - [um $y])}] $row]
        }
    }
    set rows [lrange [lsort -integer -index 0 $rows] 0 1]
    if {[llength $rows] < 2} {
        error "spares: no rows at ($x, $y)"
    }
    set rows [lsort -command {apply {{a b} {expr {[lindex [[lindex $a 1] getOrigin] 1] - [lindex [[lindex $b 1] getOrigin] 1]}}}} $rows]

    set nets {}
    foreach {tie role pin} $spare_ties {
        dict set nets $tie [odb::dbNet_create $block "${name}_$tie"]
    }
    foreach {role master pins} $spare_group {
        set inst [odb::dbInst_create $block [$db findMaster $master] "${name}_$role"]
        if {$inst eq "NULL"} {
            error "spares: cannot make ${name}_$role of $master"
        }
        foreach {pin tie} $pins {
            [$inst findITerm $pin] connect [dict get $nets $tie]
        }
    }
    foreach {tie role pin} $spare_ties {
        [[$block findInst "${name}_$role"] findITerm $pin] connect [dict get $nets $tie]
    }

    # every cell and tie net of the group is kept from repair
    foreach {role master pins} $spare_group {
        [$block findInst "${name}_$role"] setDoNotTouch 1
    }
    dict for {tie net} $nets {
        $net setDoNotTouch 1
    }

    foreach order $spare_rows entry $rows {
        set row [lindex $entry 1]
        lassign [$row getOrigin] row_x row_y
        set site [[$row getSite] getWidth]
        set width 0
        foreach role $order {
            incr width [[[$block findInst "${name}_$role"] getMaster] getWidth]
        }
        set left [expr {max($row_x, [um $x] - $width / 2)}]
        set left [expr {$row_x + ($left - $row_x) / $site * $site}]
        foreach role $order {
            set inst [$block findInst "${name}_$role"]
            $inst setOrient [$row getOrient]
            $inst setLocation $left $row_y
            $inst setPlacementStatus $status
            incr left [[$inst getMaster] getWidth]
        }
    }
}

proc spare_distance {point other} {
    return [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
}

proc spare_uncovered {registers points bound} {
    set left {}
    foreach register $registers {
        set near 0
        foreach point $points {
            if {[spare_distance $register $point] <= $bound} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend left $register
        }
    }
    return $left
}

# further points, each at the register that has most uncovered registers within the bound, until none is left
proc spare_cover {registers points bound} {
    set added {}
    set left [spare_uncovered $registers $points $bound]
    while {[llength $left] > 0} {
        set best [lindex $left 0]
        set best_count 0
        set step [expr {max(1, [llength $left] / 200)}]
        for {set index 0} {$index < [llength $left]} {incr index $step} {
            set candidate [lindex $left $index]
            set count 0
            foreach other $left {
                incr count [expr {[spare_distance $candidate $other] <= 0.9 * $bound}]
            }
            if {$count > $best_count} {
                set best $candidate
                set best_count $count
            }
        }
        lappend added $best
        set left [spare_uncovered $left [list $best] $bound]
    }
    return $added
}

# obstructions from a list of {layer x0 y0 x1 y1} in database units
proc create_obstructions {boxes} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    foreach box $boxes {
        lassign $box name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "spares: no layer $name for an obstruction"
        }
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    }
    return [llength $boxes]
}
