source [file join [file dirname [info script]] setup.tcl]

open_stage 3_macros
set block [ord::get_db_block]
set db [ord::get_db]

set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_en [[[pad_of scan_en] findITerm p2c] getNet]
if {$scan_en eq "NULL"} {
    error "scan_insert: the scan_en pad drives no net"
}

# every flop becomes its scan twin (the twins have two more pins, so each is made anew under the same name),
# with its scan enable on scan_en and its scan input left for the stitch
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $twins $name]} {
        set twin [$db findMaster [dict get $twins $name]]
        set inst_name [$inst getName]
        set scan [odb::dbInst_create $block $twin "${inst_name}_scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$scan findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        odb::dbInst_destroy $inst
        $scan rename $inst_name
        [$scan findITerm SCE] connect $scan_en
        incr swapped
    } elseif {[regexp {^sg13g2_.*df} $name]} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    error "scan_insert: flops without a scan twin: [lrange $left 0 9]"
}

# clock gates of synthesis hold their test enable at 0 from a tie cell, so they would stop the shift clock
set freed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net eq $scan_en} {
        continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        $enable disconnect
        $enable connect $scan_en
        incr freed
    }
}

# tie cells left without a load go
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || [llength [$net getITerms]] <= 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}

set report [open $build/4_scan.rpt w]
puts $report "flops swapped to scan twins: $swapped"
puts $report "clock gates given scan_en: $freed"
puts $report "scan_en loads: [llength [$scan_en getITerms]]"
close $report
puts [exec cat $build/4_scan.rpt]

global_connect
save_stage 4_scan
