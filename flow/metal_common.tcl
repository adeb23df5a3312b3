proc read_lefs {} {
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(PAD_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {point other} {
    return [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
}

# Extracted wires for each corner's scenes, with the capacitance scaled as sign-off scales it (1.12 at slow, 0.88 at
# fast), written as the SPEF's capacitance unit.
proc read_extracted_wires {base corners} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $base.spef
    set file [open $base.spef]
    set text [read $file]
    close $file
    foreach corner $corners {
        set scale [dict get {slow 1.12 fast 0.88} $corner]
        set scaled $text
        if {[regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled] != 1} {
            error "$base.spef has no line '*C_UNIT 1 PF'"
        }
        set file [open ${base}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        foreach mode {func shift} {
            read_spef -corner ${mode}_$corner ${base}_$corner.spef
        }
    }
}

# the change list: instance, pin and the net that the pin goes to, one reconnection a line, after an optional label
# that names the cone
proc read_change {path} {
    set file [open $path]
    set changes {}
    set number 0
    foreach line [split [read $file] \n] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 4} {
            set fields [lrange $fields 1 end]
        } elseif {[llength $fields] != 3} {
            error "$path:$number: expected an optional label, instance, pin and net, found '$line'"
        }
        lappend changes $fields
    }
    close $file
    if {[llength $changes] == 0} {
        error "$path holds no reconnection"
    }
    return $changes
}

proc read_names {path} {
    set file [open $path]
    set names [regexp -all -inline {\S+} [read $file]]
    close $file
    return $names
}
