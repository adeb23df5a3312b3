source [file join [file dirname [info script]] .. flow setup.tcl]

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(PAD_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_DIR)/11_eco.def
set block [ord::get_db_block]

# the cells that the ECO added, marked over the placed cells without their wires: the patch's cells and registers, repair and diodes, by the start's names
set start [open $::env(PICTURE_START)]
set names [dict create]
while {[gets $start line] >= 0} {
    if {[regexp {^\s+- (\S+) } $line match name]} {
        dict set names $name 1
    }
}
close $start
set added {}
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]] && [[$inst getMaster] getName] ni $::env(FILL_CELLS) &&
        ![string match EFCI_*FILL_* [$inst getName]]} {
        lappend added $inst
        if {[string match efci_eco_* [$inst getName]]} {
            set box [$inst getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
}
if {[llength $added] == 0} {
    error "eco picture: no added cell found"
}

# a window round the patch's own cells, with some room; repair buffers and antenna diodes on long nets lie elsewhere
# too and are marked wherever the window shows them
set margin [um 60]
set area [list [to_um [expr {[tcl::mathfunc::min {*}$xs] - $margin}]] [to_um [expr {[tcl::mathfunc::min {*}$ys] - $margin}]] \
    [to_um [expr {[tcl::mathfunc::max {*}$xs] + $margin}]] [to_um [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]]
puts "eco picture: [llength $added] added cells, the patch's within [join $area {, }] um"

proc draw {} {
    global added area
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach inst $added {
        gui::select Inst [$inst getName] "" 0 1
    }
    save_image -area $area -resolution 0.8 $::env(ECO_DIR)/eco_cells.png
}
gui::show "draw" false
