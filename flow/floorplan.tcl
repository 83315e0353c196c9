# Floorplan stage: die, macros, pins, taps, the clk_core OCC, power grid and scan flops

source [file join [file dirname [info script]] setup.tcl]

# Die from the synthesized area
# The core holds the standard cells and the macros at 52% utilization, and aims
# at 1.1 times as tall as wide, along the north-south bus.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.52
set aspect 1.1
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Macro plan, west to east along the north and south edges: four return-stack
# macros with two pin channels, the bus corridor, the output buffer's two columns
# with their channel, and the east port strip. A channel keeps rows at least
# 14 um wide inside the 1 um halos, because shorter rows beside a macro get no
# taps. The core is never narrower than this plan, and never wider than tall;
# where the plan sets the width, the height comes from the 52% alone.
set ram_width 16.720
set halo 1.0
set pin_channel [expr {14.0 + 2 * $halo}]
set corridor_width 20.0
set port_strip [expr {14.0 + 2 * $halo}]
set plan_width [expr {6 * $ram_width + 3 * $pin_channel + $corridor_width + $port_strip}]

set site_width 0.054
set row_height 0.270
set core_width [expr {max(sqrt($core_area / $aspect), $plan_width)}]
set core_width [expr {$site_width * ceil($core_width / $site_width)}]
set core_height [expr {max($core_area / $core_width, $core_width)}]
set core_height [expr {$row_height * ceil($core_height / $row_height)}]

# The margin gives the pins room outside the rows.
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# A speed grade that drops into an earlier release's place keeps that die and
# core instead of sizing them from its netlist: FLOORPLAN_DIE gives the die's
# width and height in um, and the core keeps the same margin.
if {[info exists ::env(FLOORPLAN_DIE)]} {
    lassign $::env(FLOORPLAN_DIE) die_width die_height
    set core_width [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
save_stage 2_1_floorplan

source [file join [file dirname [info script]] macros.tcl]
save_stage 2_2_macros

if {![flow_hook pins]} {
    source [file join [file dirname [info script]] pins.tcl]
}
save_stage 2_3_pins

source [file join [file dirname [info script]] tapcells.tcl]
save_stage 2_4_tapcells

source [file join [file dirname [info script]] occ_place.tcl]
save_stage 2_5_occ

source [file join [file dirname [info script]] pdn.tcl]
save_stage 2_6_pdn

source [file join [file dirname [info script]] scan_swap.tcl]
save_stage 2_7_scan
