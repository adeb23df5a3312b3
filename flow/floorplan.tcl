source [file join [file dirname [info script]] setup.tcl]

read_views
read_verilog $build/synth/$top.v
link_design $top
read_sdc $::env(SDC_FILE)

# areas of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    switch -glob [$master getType] {
        CORE* { set cell_area [expr {$cell_area + $area}] }
        BLOCK {
            set macro_area [expr {$macro_area + $area}]
            set macro_width [expr {max($macro_width, [to_um [$master getWidth]])}]
        }
    }
}

# The outline is set in the settings, one for both grades, and the side that the synthesized area would need at the
# planned utilization is reported beside it.
set utilization $::env(UTILIZATION)
set growth $::env(GROWTH)
set side [expr {sqrt(($cell_area * $growth + $macro_area) / $utilization)}]
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)

# the two bank columns and the spine between them set a floor
set least [expr {2 * $macro_width + $::env(SPINE_MIN)}]
if {$core_width < $least} {
    error "floorplan: the core is [format %.1f $core_width] um wide, and the bank columns and spine need [format %.1f $least] um"
}

# die margin: seal ring and bond pads 140 um, pads 180 um, core ring 45 um
set margin 365.0

# core corner on the site and row grid, which the tracks (0.48 um by 0.42 um) share
set site_width 0.48
set row_height 3.78
set core_x [expr {ceil($margin / $site_width) * $site_width}]
set core_y [expr {ceil($margin / $row_height) * $row_height}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "floorplan: the core of $core_width x $core_height um is off the site and row grid"
}
set die_width [expr {ceil(max($core_x + $core_width, $core_y + $core_height) + $margin)}]
set die_height $die_width

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set report [open $build/1_floorplan.rpt w]
puts $report [format "standard cells   %10.0f um2 synthesized, %10.0f um2 with growth %.2f" $cell_area [expr {$cell_area * $growth}] $growth]
puts $report [format "macros           %10.0f um2" $macro_area]
puts $report [format "core             %8.2f x %8.2f um, %10.0f um2" [to_um [$core dx]] [to_um [$core dy]] $core_area]
puts $report [format "die              %8.2f x %8.2f um" $die_width $die_height]
puts $report [format "core side that %.0f %% with growth would need: %.1f um" [expr {100 * $utilization}] $side]
puts $report [format "utilization      %6.1f %% synthesized, %6.1f %% with growth" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * ($cell_area * $growth + $macro_area) / $core_area}]]
close $report
puts [exec cat $build/1_floorplan.rpt]

save_stage 1_floorplan
