source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(ECO_DIR)/11_eco.odb

# bond pads, corners and fillers carry no logic, and a bond pad on a port net would look like a second driver
write_verilog -remove_cells [concat {bondpad_70x70 sg13g2_Corner sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000} \
    $::env(FILL_CELLS)] $::env(ECO_DIR)/11_eco.v
