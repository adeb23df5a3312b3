set gds_scripts [file dirname [info script]]

# GDS by KLayout from the final DEF: cells and bond pads from their drawn layouts, the kit's seal ring, then fill
# inside it. Returns the die's width and height in um.
proc write_gds {final top} {
    set die [[ord::get_db_block] getDieArea]
    set width [to_um [$die dx]]
    set height [to_um [$die dy]]

    set ::env(PDK) ihp-sg13g2
    set ::env(KLAYOUT_PATH) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
    set scripts $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
    set lefs [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(PAD_LEFS) $::env(MACRO_LEFS)]
    exec klayout -zz -r [file join $::gds_scripts stream_gds.py] -rd def_file=$final/$top.def \
        -rd lefs=$lefs -rd layer_map=$::env(LAYER_MAP) -rd cells=$::env(GDS_FILES) -rd output=$final/$top.cells.gds \
        >@ stdout 2>@ stderr
    exec klayout -n sg13g2 -zz -r $scripts/sealring.py -rd width=$width -rd height=$height -rd input=$final/$top.cells.gds \
        -rd output=$final/$top.sealed.gds >@ stdout 2>@ stderr

    # TopMetal fill from the kit's filler. Its Metal1 to Metal5 fill leaves 800 um windows under 25% and its Activ and
    # poly fill does not end in a useful time on this die, so fill.py draws those layers.
    exec klayout -n sg13g2 -zz -r $scripts/filler.py -rd output_file=$final/$top.topmetal.gds -rd no_activ -rd no_metal \
        $final/$top.sealed.gds >@ stdout 2>@ stderr
    exec klayout -n sg13g2 -zz -r [file join $::gds_scripts fill.py] -rd input=$final/$top.topmetal.gds \
        -rd output=$final/$top.gds -rd threads=[ord::thread_count] >@ stdout 2>@ stderr
    file delete $final/$top.cells.gds $final/$top.sealed.gds $final/$top.topmetal.gds
    return [list $width $height]
}
