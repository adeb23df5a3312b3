# signal nets that the router should wire. The pad ring's nets are special, joined by abutment and never routed.
proc routable {net} {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        return 0
    }
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
}

proc unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[routable $net] && [$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

proc check_routed {stage} {
    set names [unrouted_nets]
    if {[llength $names] == 0} {
        return
    }
    set listed [join [lrange $names 0 19]]
    if {[llength $names] > 20} {
        append listed " and [expr {[llength $names] - 20}] more"
    }
    error "$stage: unrouted signal nets ([llength $names]): $listed"
}
