source [file join [file dirname [info script]] .. .. flow unrouted.tcl]

read_db $::env(CASE_DB)
set net [[ord::get_db_block] findNet $::env(CASE_NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "net_unwired: $::env(CASE_NET) is not a wired net of [file tail $::env(CASE_DB)]"
}
odb::dbWire_destroy [$net getWire]
puts "net_unwired: took the wires off $::env(CASE_NET)"

check_routed net_unwired
