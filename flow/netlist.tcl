source [file join [file dirname [info script]] setup.tcl]

read_db $build/8_place.odb

# bond pads, corners and fillers carry no logic, and a bond pad on a port net would look like a second driver
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000} \
    $build/8_place.v
