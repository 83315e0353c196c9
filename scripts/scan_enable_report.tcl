# Arrival of scan_en at every pin it reaches, against the first capture edge

source [file join [file dirname [info script]] .. flow setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(SCAN_ENABLE_SDC)
read_spef $::env(SCAN_ENABLE_SPEF)

# scan_en moves and scan_clk stays low, as the tester drives them on the way into capture
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set_case_analysis 0 [get_ports scan_clk]

# Each OCC's window synchronizer sets the time of its own domain
set synchronizers [get_cells -hierarchical *.window_sync.stage1*]
if {![llength $synchronizers]} {
    error "scan_enable_report: no OCC window synchronizer found"
}
set scan_flops {}
foreach pin [get_pins -hierarchical */SI] {
    dict set scan_flops [get_full_name [$pin instance]] 1
}
set scan_flop_count [dict size $scan_flops]
if {!$scan_flop_count} {
    error "scan_enable_report: no scan flops found"
}

set failures {}
set scan_flop_pins 0
foreach synchronizer $synchronizers {
    set clock_pin ""
    set data_pin ""
    foreach pin [get_pins -of_objects $synchronizer -filter "direction == input"] {
        if {[sta::is_clock $pin]} { set clock_pin $pin } else { set data_pin $pin }
    }
    set clock [lindex [get_property $clock_pin clocks] 0]
    if {$clock eq ""} {
        error "scan_enable_report: no clock at [get_full_name $synchronizer]"
    }
    set domain [get_name $clock]
    set period [get_property $clock period]

    # One domain at a time, launched from edge 0 of its own clock, so that every
    # required time is one period after launch with that pin's own clock arrival,
    # setup and uncertainty in it
    set_input_delay 0 -clock $clock $scan_enable
    set ends [find_timing_paths -from $scan_enable -path_delay max -scenes ss \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    unset_input_delay -clock $clock $scan_enable

    # Synchronizer's first stage: arrival, setup and late clock arrival
    set reference ""
    foreach end $ends {
        if {[$end pin] eq $data_pin && [get_name [$end target_clk]] eq $domain} { set reference $end }
    }
    if {$reference eq ""} {
        error "scan_enable_report: scan_en does not reach [get_full_name $data_pin] on $domain"
    }
    set sync_arrival [sta::time_sta_ui [$reference data_arrival_time]]
    set sync_setup [sta::time_sta_ui [$reference margin]]
    with_output_to_variable text [list report_arrival -scene ss -digits 3 $clock_pin]
    if {![regexp "\\($domain \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> sync_clock]} {
        error "scan_enable_report: no clock arrival at [get_full_name $clock_pin]: $text"
    }

    # Edge 1 samples scan_en just in time, edge 4 is the first capture pulse
    set first_edge [expr {$sync_arrival + $sync_setup - $sync_clock}]

    # Every other pin of this domain: arrival against its own required time three periods later
    # The gating check where scan_en meets scan_clk in the OCC is left out: scan_clk
    # is low throughout, so scan_en never reaches a clock there.
    set pins {}
    set counts {scan_flop_se 0 clock_gate_se 0 other 0 gating_left_out 0}
    foreach end $ends {
        set pin [$end pin]
        if {$pin eq $data_pin || [get_name [$end target_clk]] ne $domain} continue
        if {[$end check_role] eq "clock gating setup"} {
            dict incr counts gating_left_out
            continue
        }
        set instance [$pin instance]
        set port [get_name [$pin port]]
        if {$port eq "SE" && [dict exists $scan_flops [get_full_name $instance]]} {
            dict incr counts scan_flop_se
        } elseif {$port eq "SE"} {
            dict incr counts clock_gate_se
        } else {
            dict incr counts other
        }
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set budget [expr {$first_edge + 2 * $period + [sta::time_sta_ui [$end data_required_time]]}]
        lappend pins [list $arrival $budget [get_full_name $pin] [sta::time_sta_ui [$end target_clk_delay]] \
            [sta::time_sta_ui [$end margin]]]
    }
    incr scan_flop_pins [dict get $counts scan_flop_se]
    if {![llength $pins]} {
        error "scan_enable_report: scan_en reaches no pin on $domain"
    }

    # The domain's budget is the least of its pins' budgets
    set latest [lindex [lsort -real -decreasing -index 0 $pins] 0]
    set tightest [lindex [lsort -real -index 1 $pins] 0]
    set budget [lindex $tightest 1]
    set over [lmap entry $pins { if {[lindex $entry 0] > $budget} { set entry } else continue }]
    set verdict pass
    if {[llength $over]} {
        set verdict FAIL
        lappend failures [format "%d pins of %s over %.1f ps" [llength $over] $domain $budget]
    }
    puts [format "scan_en %-9s period %.0f  synchronizer %s  arrival %.1f  setup %.1f  clock %.1f  edge 1 at %.1f ps" \
        $domain $period [get_full_name $data_pin] $sync_arrival $sync_setup $sync_clock $first_edge]
    puts [format "scan_en %-9s pins %d: scan flop SE %d, clock gate SE %d, other %d (gating checks left out %d)" \
        $domain [llength $pins] [dict get $counts scan_flop_se] [dict get $counts clock_gate_se] \
        [dict get $counts other] [dict get $counts gating_left_out]]
    puts [format "scan_en %-9s budget %.1f ps at %s (clock %.1f, setup %.1f)" $domain $budget \
        [lindex $tightest 2] [lindex $tightest 3] [lindex $tightest 4]]
    puts [format "scan_en %-9s latest %.1f ps at %s  budget %.1f ps  margin %.1f ps  %s" $domain \
        [lindex $latest 0] [lindex $latest 2] $budget [expr {$budget - [lindex $latest 0]}] $verdict]
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
        puts [format "    over %.1f ps  %s" [lindex $entry 0] [lindex $entry 2]]
    }
}

# Every scan flop's SE pin must have been timed
puts "scan_en SE pins of scan flops $scan_flop_pins, scan flops $scan_flop_count"
if {$scan_flop_pins < $scan_flop_count} {
    lappend failures "scan_en reaches $scan_flop_pins SE pins of $scan_flop_count scan flops"
}
if {[llength $failures]} {
    error "scan_enable_report: [join $failures {; }]"
}
