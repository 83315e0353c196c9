# Port timing of the final layout in one mode at one corner, for comparison with the timing models

source [file join [file dirname [info script]] .. flow libraries.tcl]
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set_thread_count 4

# One corner, as for the models
read_corner_libraries $corner
read_db $::env(FLOW_DB)

# Constraints on the extracted layout
# The committed mode SDC is read with its input driving cells and output loads,
# which set the slews and loads at which the models are looked up. The SPEF is
# read before it, so the budgets' reference registers are chosen on extracted
# wires, and again after it, so the loads that it sets are timed.
set ::clock_tree_built 1
read_spef $::env(FLOW_SPEF)
read_sdc $::env(COMPARE_SDC)
read_spef $::env(FLOW_SPEF)

set out [open $::env(COMPARE_OUT) w]
puts $out "# port timing of $::env(FLOW_DB) in mode $mode at $corner, ps and fF"

# One timing report split into its paths. For each path: the check, the clock
# port and data port lines (time and slew), the uncertainty and pessimism
# removal lines, the slack, and whether an exception bounds it.
proc report_paths {command port_name} {
    with_output_to_variable text $command
    set paths {}
    set path {}
    foreach line [split $text \n] {
        if {[string match "Startpoint:*" $line]} {
            if {[dict size $path]} { lappend paths $path }
            set path [dict create section launch exception "" uncertainty 0.0 pessimism 0.0 check ""]
            continue
        }
        if {![dict size $path]} continue
        if {[string match "Endpoint:*" $line]} {
            dict set path endpoint 1
        }
        if {[dict exists $path endpoint] && ![dict exists $path clock]
            && [regexp {(?:clocked by|clock) (\S+)\)\s*$} $line -> clock]} {
            dict set path clock $clock
            continue
        }
        set section [dict get $path section]
        if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+) \((in|out)\)\s*$} $line -> slew delay time \
                transition name]} {
            if {$section eq "launch" && $name eq $port_name} {
                dict set path data [list $time $slew $transition]
            } elseif {$section eq "launch" && ![dict exists $path launch_clock]} {
                dict set path launch_clock [list $time $slew $transition $name]
            } elseif {$section eq "capture" && ![dict exists $path capture_clock]} {
                dict set path capture_clock [list $time $slew $transition]
            }
        } elseif {[regexp {^\s*[-\d.]+\s+([-\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> time clock edge]} {
            dict set path ${section}_edge [list $time $edge $clock]
        } elseif {[regexp {data arrival time} $line]} {
            dict set path section capture
        } elseif {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+clock uncertainty} $line -> value]} {
            dict set path uncertainty $value
        } elseif {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $line -> value]} {
            dict set path pessimism $value
        } elseif {[regexp {^\s*[-\d.]+\s+[-\d.]+\s+(max_delay|min_delay)\s*$} $line -> kind]} {
            dict set path exception $kind
        } elseif {[regexp {library (setup|hold|recovery|removal) time} $line -> kind]} {
            dict set path check $kind
        } elseif {[regexp {^\s*([-\d.]+)\s+slack \(} $line -> value]} {
            dict set path slack $value
        }
    }
    if {[dict size $path]} { lappend paths $path }
    return $paths
}

# Clock port arrival and slew of the rising edge, late and early
# Both come from the launch side of a register path from the rising edge: the
# late one from a setup path and the early one from a hold path. The capture
# side of a setup path does not serve: in shift mode the worst setup path of
# scan_clk ends at a lock-up latch, whose check is taken at the falling edge.
set port_clock {}
set anchor ""
foreach clock [all_clocks] {
    set name [get_name $clock]
    set figures {}
    set clock_pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    foreach {side path_delay} {late max early min} {
        if {![llength $clock_pins]} break
        set paths [report_paths [list report_checks -from $clock_pins -path_delay $path_delay \
            -format full_clock -digits 3 -fields slew -group_path_count 20 -endpoint_path_count 1] ""]
        # A path under a max or min delay exception is reported without its clock,
        # and one from a register that another clock of the mode drives is not this one's.
        set path [lsearch -inline -index 1 [lmap path $paths {
            list $path [expr {[dict get $path exception] eq "" && [dict exists $path launch_clock]
                && [dict exists $path launch_edge] && [lindex [dict get $path launch_edge] 2] eq $name}] }] 1]
        if {$path eq ""} {
            break
        }
        set path [lindex $path 0]
        lassign [dict get $path launch_clock] time slew transition pin
        lassign [dict get $path launch_edge] edge_time edge
        set source [get_full_name [get_property $clock sources]]
        if {$pin ne $source || $edge ne "rise" || $transition ne "^"} {
            error "compare_views: the $path_delay path from $name starts at $pin ($edge edge, $transition),\
                not at the rising edge of $source"
        }
        dict set figures $side [list [expr {$time - $edge_time}] $slew]
    }
    if {[dict size $figures] != 2} {
        puts $out "clock\t$name\tno register path"
        continue
    }
    dict set port_clock $name $figures
    lassign [dict get $figures late] late_time late_slew
    lassign [dict get $figures early] early_time early_slew
    puts $out [format "clock\t%s\tlate %.3f %.3f\tearly %.3f %.3f" $name $late_time $late_slew \
        $early_time $early_slew]
    if {$anchor eq ""} { set anchor $name }
}
if {$anchor eq ""} {
    error "compare_views: no clock reaches a register in mode $mode"
}

# Inputs
# A port that the mode leaves without a clocked arrival (resets, scan pins out of
# shift) gets one here, so that the checks behind it are found. The figures below
# do not depend on the input delay or its clock: each is taken against the
# capture edge at the clock port, and the uncertainty and pessimism removal that
# the block adds are taken out, since the model leaves both to the top.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set inputs [lsort [lmap port [all_inputs] { get_full_name $port }]]
foreach name $inputs {
    if {$name in $clock_ports} continue
    with_output_to_variable text [list report_arrival [get_ports $name]]
    if {![regexp {\(\S+ [v^]\)} $text]} {
        set_input_delay 0 -clock [get_clocks $anchor] [get_ports $name]
        puts $out "added\t$name\tinput delay 0 on $anchor"
    }
}
foreach name $inputs {
    if {$name in $clock_ports} continue
    set port [get_ports $name]
    foreach edge {rise fall} {
        foreach {side kind} {max setup min hold} {
            set paths [report_paths [list report_checks -${edge}_from $port -path_delay $side -format full_clock \
                -digits 3 -fields slew -group_path_count 50 -endpoint_path_count 1] $name]
            set worst {}
            set bounded {}
            foreach path $paths {
                if {[dict get $path exception] ne ""} {
                    dict set bounded [expr {[dict exists $path clock] ? [dict get $path clock] : "-"}] 1
                    continue
                }
                if {![dict exists $path clock]} {
                    error "compare_views: no capture clock read on a path from $name: $path"
                }
                set clock [dict get $path clock]
                if {![dict exists $path data] || ![dict exists $path capture_clock] || ![dict exists $path slack]} {
                    error "compare_views: unread path from $name to $clock ($side): $path"
                }
                lassign [dict get $path data] data_time data_slew
                lassign [dict get $path capture_clock] clock_time clock_slew
                set slack [dict get $path slack]
                set removed [expr {[dict get $path uncertainty] + [dict get $path pessimism]}]
                if {$side eq "max"} {
                    set value [expr {$clock_time - $data_time - ($slack - $removed)}]
                } else {
                    set value [expr {$data_time - $clock_time - ($slack + $removed)}]
                }
                if {![dict exists $worst $clock] || $value > [lindex [dict get $worst $clock] 0]} {
                    dict set worst $clock [list $value $clock_slew $data_slew [dict get $path check]]
                }
            }
            dict for {clock figures} $worst {
                lassign $figures value clock_slew data_slew check
                puts $out [format "input\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s" $name $clock $kind $edge \
                    $value $clock_slew $data_slew $check]
            }
            # The late and early sides run through the same cells, so a port with
            # late paths and no early ones has its hold checks cut by an exception.
            if {$side eq "max"} {
                set late_paths [llength $paths]
            } elseif {![llength $paths] && $late_paths} {
                puts $out "unchecked\t$name\t-\t$kind\t$edge"
            }
            foreach clock [dict keys $bounded] {
                if {![dict exists $worst $clock]} {
                    puts $out "bounded\t$name\t$clock\t$kind\t$edge"
                }
            }
        }
    }
}

# Outputs: clock to output, latest and earliest, from the clock edge at the clock port
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [all_outputs]] {
    set name [get_full_name $port]
    set load ""
    with_output_to_variable text [list report_checks -to $port -path_delay max -unconstrained -format full \
        -digits 4 -fields {slew capacitance}]
    foreach line [split $text \n] {
        if {[regexp {^\s*([\d.]+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[v^]\s+\S+/\S+ \(} $line -> cap]} { set load $cap }
    }
    with_output_to_variable text [list report_arrival -digits 3 $port]
    foreach {line clock edge rise_early rise_late fall_early fall_late} [regexp -all -inline \
        {\((\S+) ([v^])\) r ([-\d.]+):([-\d.]+) f ([-\d.]+):([-\d.]+)} $text] {
        if {![dict exists $port_clock $clock]} {
            puts $out "unmatched\t$name\t$clock\tno register path of this clock"
            continue
        }
        if {$edge ne "^"} {
            puts $out "unmatched\t$name\t$clock\tlaunched on the falling edge"
            continue
        }
        if {"---" in [list $rise_early $rise_late $fall_early $fall_late]} {
            puts $out "unmatched\t$name\t$clock\tone output edge has no arrival"
            continue
        }
        if {$load eq ""} {
            error "compare_views: no load read for $name"
        }
        lassign [dict get $port_clock $clock late] late_time late_slew
        lassign [dict get $port_clock $clock early] early_time early_slew
        foreach {kind out_edge time clock_time clock_slew} [list \
            max rise $rise_late $late_time $late_slew min rise $rise_early $early_time $early_slew \
            max fall $fall_late $late_time $late_slew min fall $fall_early $early_time $early_slew] {
            puts $out [format "output\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s" $name $clock $kind $out_edge \
                [expr {$time - $clock_time}] $clock_slew $load]
        }
    }
}
close $out
puts "compare_views: wrote $::env(COMPARE_OUT)"
