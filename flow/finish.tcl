source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] gds.tcl]

read_db $build/11_eco.odb

# the obstructions over spare pins end with routing, so that a metal-only change can reach the pins
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
set final $build/final
file mkdir $final

# final database, DEF and netlist, fill cells left out of the netlist
write_db $final/$top.odb
write_def $final/$top.def
write_verilog -remove_cells $::env(FILL_CELLS) $final/$top.v

lassign [write_gds $final $top] width height

set report [open $build/12_finish.rpt w]
puts $report [format "die %.2f x %.2f um" $width $height]
foreach file [list $top.def $top.v $top.gds] {
    puts $report [format "%-14s %10d bytes" $file [file size $final/$file]]
}
close $report
puts [exec cat $build/12_finish.rpt]
