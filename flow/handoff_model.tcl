source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]

# one corner a session, because with several corners loaded the fast model gets the slow clock-to-output delays
set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set sdc $handoff/${top}_func.sdc

# the model counts a driving cell into every arc, so the constraints must not set one
set file [open $sdc]
set constraints [read $file]
close $file
if {[string first set_driving_cell $constraints] >= 0} {
    error "handoff_model: $sdc sets a driving cell"
}

read_db $::env(HANDOFF_FINAL)/$top.odb
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_sdc $sdc

# The extraction takes the layers' and vias' resistance from the database where its rules have none, as on a port
# net whose only metal is the pins of the pad and its bond pad. The flow's stages store the kit's RC settings in
# their databases, but a database read from DEF, as the metal-only change stage writes it, holds the LEF's values
# (20 ohm a via cut against 2), which gave every port net a 60 ohm element that the model leaves out. Set them here
# for every database alike.
source $::env(RC_SCRIPT)

# the kit's extraction rules are nominal only: the corner's wire capacitance is the nominal times HANDOFF_CAP_SCALE,
# written as the SPEF's capacitance unit, and its resistance is the nominal
set scale $::env(HANDOFF_CAP_SCALE)
if {![string is double -strict $scale] || $scale <= 0} {
    error "handoff_model: HANDOFF_CAP_SCALE '$scale' is not a positive number"
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $handoff/${top}_$corner.spef
write_spef $spef
set file [open $spef]
set text [read $file]
close $file
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
    error "handoff_model: $spef has no line '*C_UNIT 1 PF'"
}
set file [open $spef w]
puts -nonewline $file $text
close $file
read_spef $spef

port_table $handoff/chip_ports_$corner.txt

# asynchronous pins get no arc in the model, as their arcs would hold the clock insertion that the chip's
# set_max_delay bounds leave out. The model leaves out exceptions given with -to, so an output's pad arc is cut instead.
set_false_path -from [get_ports $::env(HANDOFF_ASYNC_INPUTS)]
foreach port $::env(HANDOFF_ASYNC_OUTPUTS) {
    set_disable_timing -from c2p -to pad [get_cells [[pad_of $port] getName]]
}
write_timing_model -library_name ${top}_$corner $handoff/${top}_$corner.lib
puts "handoff_model: model, SPEF and port slacks of the $corner corner written to $handoff"
