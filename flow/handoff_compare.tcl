source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]

set handoff $::env(HANDOFF_DIR)

# a top with the chip's ports around one instance of the model, its ports taken from the netlist's header
set ports {}
set declarations {}
set netlist [open $handoff/$top.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);$} $line -> direction range name]} {
        lappend ports $name
        lappend declarations "  $direction $range$name;"
    } elseif {[llength $ports] > 0} {
        break
    }
}
close $netlist
if {[llength $ports] == 0} {
    error "handoff_compare: no port declarations in $handoff/$top.v"
}
set connections {}
foreach port $ports {
    lappend connections ".$port\($port\)"
}
set wrapper [file join [file dirname $::env(HANDOFF_PORTS)] ${top}_model.v]
set file [open $wrapper w]
puts $file "module ${top}_model ([join $ports {, }]);"
puts $file [join $declarations \n]
puts $file "  $top u_model ([join $connections {, }]);"
puts $file "endmodule"
close $file

read_liberty $::env(HANDOFF_MODEL)
read_verilog $wrapper
link_design ${top}_model
read_sdc $handoff/${top}_func.sdc
port_table $::env(HANDOFF_PORTS)
