source [file join [file dirname [info script]] setup.tcl]

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(PAD_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build/final/$top.def

# the spare groups over the placed cells, with wires, supplies and fill hidden
proc draw {} {
    gui::fit
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name spare_* -highlight 3
    save_image -resolution $::env(PICTURE_RESOLUTION) $::build/spares.png
}
gui::show "draw" false
