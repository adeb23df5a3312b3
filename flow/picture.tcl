source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "8_place"}]
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(PAD_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build/$stage.def

# placement density over the outlines, without the supply grid, small enough for the repository
proc draw {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_heatmap Placement GridX 20
    gui::set_heatmap Placement GridY 20
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -resolution 4.0 $::build/$::stage.png
}
gui::show "draw" false
