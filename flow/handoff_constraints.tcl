source [file join [file dirname [info script]] setup.tcl]

# the hand-off netlist, SPEF and constraints of one mode, read as the chip's users will read them
set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
read_views
read_verilog $handoff/$top.v
link_design $top
read_sdc $sdc
read_spef $handoff/${top}_slow.spef

if {[llength [all_clocks]] == 0 || [llength [find_timing_paths -path_delay max]] == 0} {
    error "handoff_constraints: $sdc leaves the $mode mode with no timed path"
}

set report $::env(HANDOFF_REPORT)
check_setup -unconstrained_endpoints -verbose > $report

# the report is empty when every endpoint is constrained, or a count and one endpoint a line
set file [open $report]
set lines [split [string trimright [read $file] \n] \n]
close $file
set count 0
set endpoints {}
foreach line $lines {
    if {$line eq ""} {
        continue
    } elseif {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> number]} {
        set count [expr {$count + $number}]
    } elseif {[regexp {^  (\S+)$} $line -> endpoint]} {
        lappend endpoints $endpoint
    } else {
        error "handoff_constraints: line not understood in $report: $line"
    }
}
if {$count != [llength $endpoints]} {
    error "handoff_constraints: $report counts $count unconstrained endpoints and lists [llength $endpoints]"
}
# the endpoints listed with a reason must be exactly those reported, so that a new one fails and a stale entry too
set listed {}
set file [open $::env(HANDOFF_UNCLOCKED)]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S.*)$} $line -> entry_mode endpoint reason]} {
        error "handoff_constraints: line not understood in $::env(HANDOFF_UNCLOCKED): $line"
    }
    if {$entry_mode eq $mode} {
        lappend listed $endpoint
    }
}
close $file
set unlisted {}
foreach endpoint $endpoints {
    if {$endpoint ni $listed} {
        lappend unlisted $endpoint
    }
}
set stale {}
foreach endpoint $listed {
    if {$endpoint ni $endpoints} {
        lappend stale $endpoint
    }
}
if {[llength $unlisted] > 0} {
    error "handoff_constraints: [llength $unlisted] unconstrained endpoints in the $mode mode: [join $unlisted {, }]"
}
if {[llength $stale] > 0} {
    error "handoff_constraints: listed as unconstrained but constrained in the $mode mode: [join $stale {, }]"
}
puts "handoff_constraints: every endpoint of the $mode mode is constrained, but for [llength $listed] listed with a reason"
