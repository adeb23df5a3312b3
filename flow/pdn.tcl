source [file join [file dirname [info script]] setup.tcl]

open_stage 4_scan

# no rows under the macros and their halos
cut_rows -halo_width_x $::env(HALO) -halo_width_y $::env(HALO)
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: ring in the 45 um between pads and core, fed by the supply pads, straps over the core, rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 12.0 -spacings 4.0 -core_offsets 6.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# TopMetal1 straps stay narrow because their via stacks down to the rails shut in the pins of the cells below
# (6 um straps left 3,000 pins without router access)
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# each SRAM has its supplies on upright Metal4 stripes (VDD! up to 38.8 um, VDDARRAY! from 45.5 um, VSS! full
# height), so Metal5 straps cross the whole macro at a pitch that lands VDD straps on both parts. They are kept
# sparse, as Metal5 is the only signal layer over the macros.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo 10.0 -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 36.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $build/5_pdn.vias.rpt

# the core grid from the pads to the rails, and the pad ring's own supplies, which abutment joins
set report [open $build/5_pdn.rpt w]
foreach net {VDD VSS IOVDD IOVSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $build/5_pdn.$net.rpt} result]} {
        puts $report "$net: failed, $result"
        close $report
        error "pdn: $net fails check_power_grid"
    }
    puts $report "$net: connected"
}
close $report
puts [exec cat $build/5_pdn.rpt]

save_stage 5_pdn
