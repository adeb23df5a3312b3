# a copy of the patched chip with chain 2 cut after its hundredth register, for eco/chains.tcl
source [file join [file dirname [info script]] .. .. flow setup.tcl]

read_db $::env(CASE_INPUT)
set net [[[pad_of "ing_data\[2\]"] findITerm p2c] getNet]
for {set step 0} {$step < 100} {incr step} {
    set next NULL
    set queue [list $net]
    while {$next eq "NULL" && [llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next [$iterm getInst]
            } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                lappend queue [[[$iterm getInst] findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            }
        }
    }
    set net [[$next findITerm Q] getNet]
}
[$next findITerm SCD] disconnect
puts "chain 2 cut at the scan input of [$next getName]"
write_db $::env(CASE_OUTPUT)
