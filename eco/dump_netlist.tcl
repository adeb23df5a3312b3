# connectivity of a database or a netlist, one line an instance pin, for eco/patch_netlist.py
source [file join [file dirname [info script]] .. flow setup.tcl]

set source $::env(DUMP_SOURCE)
set output $::env(DUMP_OUTPUT)

if {[string match *.odb $source]} {
    read_db $source
} else {
    read_views
    read_verilog $source
    link_design $top
}
set block [ord::get_db_block]

set file [open $output w]
foreach term [$block getBTerms] {
    set net [$term getNet]
    puts $file [list port [$term getName] [$term getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $file [list inst [$inst getName] [$master getName] [to_um $x] [to_um $y] [$inst getPlacementStatus]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set mterm [$iterm getMTerm]
        puts $file [list pin [$mterm getName] [$mterm getIoType] [$net getName] [$net getSigType]]
    }
}
close $file
puts "dump_netlist: [llength [$block getInsts]] instances of $source written to $output"
