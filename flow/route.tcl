# Routing stage: global route, antennas, fill and detailed route

source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set report_dir $::env(FLOW_OUT)/reports
file mkdir $report_dir
set started [clock seconds]

proc elapsed {label} {
    puts [format "route: %s done at %d s" $label [expr {[clock seconds] - $::started}]]
}

proc violations {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
}

proc report_slack {stage} {
    foreach {check side corner} {setup max ss hold min ss hold min ff} {
        set worst [lmap path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
            sta::time_sta_ui [$path slack] }]
        puts [format "route: %s %s at %s, worst slack %.1f ps" $stage $check $corner [tcl::mathfunc::min {*}$worst]]
    }
    report_tns -max
    report_tns -min
}

# Layers
# Signals stay on M2 to M7, since M1 carries the cells' pins and rails. The
# clock trunk, which reaches no register, goes on M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7

# Capacity held back for detailed routing
# The congestion map of the clock tree's database peaks at the output
# buffer's pin channel, in the gcells next to the macros' M4 pin edges, and
# around the clk_core OCC at the centre, while the die as a whole uses 17% of
# its tracks. M2 and M3 carry the cells' pin access and keep the kit's
# quarter. M4 to M7 keep 0.15, so the horizontal macro pin edges keep tracks:
# with a quarter there as well, 106 gcell edges at those pin edges went over
# the adjusted capacity, against 6 to 22 with 0.15, none over the real one.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# Global route
# The router stops with an error where a gcell edge needs more tracks than it
# has. The route is then made again with the overflow allowed, so that the
# congestion report and the database show where.
set congestion_file $report_dir/5_1_congestion.rpt
file delete $congestion_file
set overflow [catch {global_route -congestion_report_file $congestion_file} message]
if {$overflow} {
    puts "route: $message"
    global_route -allow_congestion -congestion_report_file $congestion_file
}
elapsed "global route"

# Antennas
# The kit's LEFs carry no antenna rules, so the check counts nothing here. A
# repair with metal jumpers runs only where it finds a violation, since the
# kit has no diode cell.
set antenna_violations [check_antennas -report_file $report_dir/5_1_antennas.rpt]
if {$antenna_violations > 0} {
    repair_antennas -jumper_only
    set antenna_violations [check_antennas -report_file $report_dir/5_1_antennas.rpt]
}
puts "route: $antenna_violations antenna violations after global route"

# Timing on the global routes
estimate_parasitics -global_routing
report_slack "global route"

# Hold on the global routes
# Ends that the routes take under a 3 ps margin are padded again, with the
# kit's delay cells freed as at the clock tree, and the new nets are routed.
# As at the clock tree, ends that meet the margin are left alone: the repair's
# own padding of such ends had added about 2,000 cells here, nearly all on
# scan links that met hold.
global_route -start_incremental
flow_hook global_route_repair
unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
repair_timing -hold -hold_margin 3 -hold_missed_only

# Slew after hold repair
# The delay cells are weak. On the routed wires, ten of them into the elastic
# buffer's read address pins, each driving both register files, broke the
# kit's 320 ps slew limit by up to 56 ps. Drivers over the limit on the
# global routes, with a margin for detailed routing, are sized up here.
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file
estimate_parasitics -global_routing
report_slack "hold repair"
elapsed "hold repair"
report_checks -path_delay max -corner ss -group_path_count 5 > $report_dir/5_1_setup.txt
report_checks -path_delay min -corner ff -group_path_count 5 > $report_dir/5_1_hold.txt
save_stage 5_1_grt

# Detailed routing goes on only from a clean global route whose setup slack
# is within 5% of the clk_core period (-62.5 ps at 800 MHz, -50 ps at 1 GHz).
set setup_floor [expr {-0.05 * [get_property [get_clocks clk_core] period]}]
set worst_setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -corner ss -group_path_count 1] {
    sta::time_sta_ui [$path slack] }]]
if {$overflow} {
    error "route: global route overflows, see $congestion_file; no detailed route"
}
if {$worst_setup < $setup_floor} {
    error [format "route: setup slack %.1f ps at global route is below %.1f ps; no detailed route" \
        $worst_setup $setup_floor]
}

# Fill
# Decaps carry first metal inside, so they go in before detailed routing,
# which then keeps its spacing to them.
fill_rows

# Detailed route
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -verbose 1
puts "route: [violations $report_dir/5_2_route_drc.rpt] violations left by detailed routing"
elapsed "detailed route"

# Rule check of the filled layout, macros and supplies included
drt::check_drc -output_file $report_dir/5_2_drc.rpt
puts "route: [violations $report_dir/5_2_drc.rpt] violations in the filled layout"

# Routed database and DEF
# Extraction drops the router's patches from the database, so the layout is
# written first.
save_stage 5_2_route

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/5_2_route.spef
read_spef $::env(FLOW_OUT)/5_2_route.spef
report_slack "detailed route"
report_checks -path_delay max -corner ss -group_path_count 5 > $report_dir/5_2_setup.txt
report_checks -path_delay min -corner ff -group_path_count 5 > $report_dir/5_2_hold.txt
report_design_area
elapsed "routing stage"
