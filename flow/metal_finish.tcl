source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] metal_common.tcl]
source [file join [file dirname [info script]] gds.tcl]

set work $::env(METAL_DIR)
read_lefs
read_def $work/spliced.def
set final $work/final
file mkdir $final

# final database, DEF and netlist, fill cells left out of the netlist, as the release's finish stage writes them
write_db $final/$top.odb
write_def $final/$top.def
write_verilog -remove_cells $::env(FILL_CELLS) $final/$top.v

lassign [write_gds $final $top] width height

set report [open $work/finish.rpt w]
puts $report [format "die %.2f x %.2f um" $width $height]
foreach file [list $top.def $top.v $top.gds] {
    puts $report [format "%-14s %10d bytes" $file [file size $final/$file]]
}
close $report
puts [exec cat $work/finish.rpt]
