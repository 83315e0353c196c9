# Clock insertion and skew by domain in one mode, with the slack that the tree leaves

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}
set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 350.0}]
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 80.0}]
set mode [file rootname [file tail $::env(CLOCK_MODE_SDC)]]

set_thread_count 4

# Corners, layout and constraints
define_corners ss ff
foreach {corner kit_corner} {ss SS ff FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${kit_corner}_nldm_220123.lib
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_MODE_SDC)

# Wires: extracted where a SPEF is given, else estimated as the tree was built
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layers {M6 M5}
    set_routing_layers -signal M2-M7 -clock M6-M7
    estimate_parasitics -placement
}

# Sinks: register and macro clock pins, not the clock gates inside the tree
set sinks {}
foreach pin [all_registers -clock_pins] {
    set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
    if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
    dict set sinks [get_full_name $pin] $pin
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[sta::is_clock $pin]} { dict set sinks [get_full_name $pin] $pin }
    }
}

# Insertion of the rising edge at each sink at the slow corner, midway between
# early and late, by the clock that reaches it in this mode
set latencies {}
dict for {name pin} $sinks {
    with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin]
    foreach {line clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        dict lappend latencies $clock [list [expr {($early + $late) / 2}] $name]
    }
}

# Figures against the limits
set failures 0
puts [format "%-8s %-9s %6s %8s %8s %8s %8s  %s" mode domain sinks min_ps mean_ps max_ps skew_ps verdict]
foreach clock [lsort [dict keys $latencies]] {
    set sorted [lsort -real -index 0 [dict get $latencies $clock]]
    set times [lmap entry $sorted { lindex $entry 0 }]
    set low [lindex $times 0]
    set high [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$high - $low}]
    set verdict pass
    if {$high > $max_insertion || $skew > $max_skew} {
        set verdict FAIL
        incr failures
    }
    puts [format "%-8s %-9s %6d %8.1f %8.1f %8.1f %8.1f  %s" $mode $clock [llength $times] $low $mean $high $skew $verdict]
    puts "    earliest [lindex $sorted 0 1], latest [lindex $sorted end 1]"
}

# Slack by corner
foreach {check side corner} {setup max ss setup max ff hold min ss hold min ff} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths { set total [expr {$total + [sta::time_sta_ui [$path slack]]}] }
    set worst [lmap path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
        sta::time_sta_ui [$path slack] }]
    puts [format "%-8s %-5s %-3s worst %8.1f ps  total %10.1f ps  failing %d" $mode $check $corner \
        [tcl::mathfunc::min {*}$worst] $total [llength $paths]]
}

if {$failures} {
    error "clock_report: $failures domains of mode $mode over $max_insertion ps of insertion or $max_skew ps of skew"
}
