# Clock insertion, skew and clock-path slew by domain in one mode, with the slack that the tree leaves

source [file join [file dirname [info script]] .. flow libraries.tcl]
set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 350.0}]
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 80.0}]
set mode [file rootname [file tail $::env(CLOCK_MODE_SDC)]]

set_thread_count 4

# Clock-path slew limit of the layout's constraints, the smallest if clocks differ
set slew_sdc $::env(CLOCK_SLEW_SDC)
set limits {}
set sdc_file [open $slew_sdc]
foreach line [split [read $sdc_file] \n] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![regexp {\s-clock_path\s} $line]} continue
    if {![regexp {\s([0-9]+(\.[0-9]*)?)\s} $line -> value]} {
        error "clock_report: no slew value in '$line' of $slew_sdc"
    }
    lappend limits $value
}
close $sdc_file
if {![llength $limits]} {
    error "clock_report: $slew_sdc has no set_max_transition -clock_path line"
}
set max_slew [tcl::mathfunc::min {*}$limits]

# Corners, layout and constraints
read_corner_libraries {ss ff}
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
    puts "    latest five: [join [lmap entry [lreverse [lrange $sorted end-4 end]] {
        format "%s %.1f" [lindex $entry 1] [lindex $entry 0] }] {, }]"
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

# Clock-tree pins as the timer sees them in this mode, register and macro clock pins included
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} { dict set clock_pins [get_full_name $pin] $pin }
}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
}
dict for {name pin} $sinks {
    dict set clock_pins $name $pin
}
set network_count [dict size $clock_pins]

# Clock-tree pins as the layout marks them: every pin and port on a clock net.
# Pins that this mode's case analysis cuts off the tree are read as well.
set layout_pins {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set pin [sta::db_to_sta_pin $iterm]
        dict set layout_pins [get_full_name $pin] $pin
    }
    foreach bterm [$net getBTerms] {
        dict set layout_pins [$bterm getName] [get_ports [$bterm getName]]
    }
}
if {![dict size $layout_pins]} {
    error "clock_report: the layout has no clock nets"
}
set clock_pins [dict merge $clock_pins $layout_pins]

# Slew at each pin, the worse of rise and fall, late
set slew_failures 0
set unread {}
foreach corner {ss ff} {
    set slews {}
    dict for {name pin} $clock_pins {
        with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
        set number {-?[0-9]+\.[0-9]+}
        if {![regexp "\\^ $number:($number) v $number:($number)" $text -> rise fall]} {
            dict set unread $name $corner
            continue
        }
        lappend slews [list [expr {max($rise, $fall)}] $name]
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    set over [lmap entry $slews { if {[lindex $entry 0] > $max_slew} { set entry } else continue }]
    set verdict pass
    if {[llength $over]} {
        set verdict FAIL
        incr slew_failures
    }
    puts [format "%-8s slew  %-3s pins %6d  worst %6.1f ps at %s  limit %.1f ps  over %d  %s" $mode $corner \
        [llength $slews] [lindex $slews 0 0] [lindex $slews 0 1] $max_slew [llength $over] $verdict]
    foreach entry [lrange $over 0 9] {
        puts [format "    over %6.1f ps  %s" {*}$entry]
    }
}

# Macro clock pins and their gates
# Where a clock gate of its own drives a macro's feed (release 2.1), each
# macro clock pin is listed with its gate: insertion at the slow corner,
# midway, and the worse slew of both corners at the gate's output and the pin.
proc midway_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc figure {value} {
    expr {$value eq "" ? "none" : [format %.1f $value]}
}

proc worst_slew {pin} {
    set worst ""
    foreach corner {ss ff} {
        with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
        set number {-?[0-9]+\.[0-9]+}
        if {[regexp "\\^ $number:($number) v $number:($number)" $text -> rise fall]} {
            set worst [expr {$worst eq "" ? max($rise, $fall) : max($worst, $rise, $fall)}]
        }
    }
    return $worst
}

set macro_rows {}
set ungated 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set gate ""
        set net [$iterm getNet]
        for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
            }
            if {$driver eq ""} break
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set gate $driver
                break
            }
            if {![string match BUF* $master]} break
            set net [[$driver findITerm A] getNet]
        }
        lappend macro_rows [list [$inst getName]/[[$iterm getMTerm] getName] $gate]
    }
}
if {[llength [lsearch -all -not -index 1 -exact $macro_rows ""]]} {
    puts [format "%-8s %-40s %8s %8s  %-48s %-18s %8s %8s" $mode "macro clock pin" insert slew gate cell gate_clk gate_slew]
    foreach row [lsort -index 0 $macro_rows] {
        lassign $row pin_name gate
        set pin [get_pins $pin_name]
        if {$gate eq ""} {
            puts [format "%-8s %-40s %8s %8s  %s" $mode $pin_name [figure [midway_arrival $pin]] \
                [figure [worst_slew $pin]] "no gate"]
            incr ungated
            continue
        }
        set gate_name [$gate getName]
        set gate_clock [midway_arrival [get_pins $gate_name/CLK]]
        puts [format "%-8s %-40s %8s %8s  %-48s %-18s %8s %8s" $mode $pin_name [figure [midway_arrival $pin]] \
            [figure [worst_slew $pin]] $gate_name [[$gate getMaster] getName] [figure $gate_clock] \
            [figure [worst_slew [get_pins $gate_name/GCLK]]]]
    }
}

# Every pin must have been read at both corners
puts [format "%-8s slew  pins read %d of %d: %d on the clock network in this mode, %d on the layout's clock nets, %d unread" \
    $mode [expr {[dict size $clock_pins] - [dict size $unread]}] [dict size $clock_pins] $network_count \
    [dict size $layout_pins] [dict size $unread]]
foreach name [lrange [dict keys $unread] 0 9] {
    puts "    unread $name"
}

set messages {}
if {$failures} {
    lappend messages "$failures domains of mode $mode over $max_insertion ps of insertion or $max_skew ps of skew"
}
if {$slew_failures} {
    lappend messages "clock-path slew over $max_slew ps in mode $mode at $slew_failures corners"
}
if {$ungated} {
    lappend messages "$ungated macro clock pins of mode $mode without a gate of their own"
}
if {[dict size $unread]} {
    lappend messages "[dict size $unread] clock-tree pins of mode $mode without a slew reading"
}
if {[llength $messages]} {
    error "clock_report: [join $messages {; }]"
}
