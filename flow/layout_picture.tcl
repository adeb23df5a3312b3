source [file join [file dirname [info script]] setup.tcl]

set stage $::env(PICTURE_STAGE)
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(PAD_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build/$stage.def

# the routed layout without supply shapes and fill, small enough for the repository
proc draw {} {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $::env(PICTURE_RESOLUTION) $::build/$::stage.png
}
gui::show "draw" false
