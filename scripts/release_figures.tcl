# Known-risk figures of the final layout in one mode at one corner

source [file join [file dirname [info script]] .. flow libraries.tcl]
set mode [file rootname [file tail $::env(FIGURES_MODE_SDC)]]
set corner [expr {[info exists ::env(FIGURES_CORNER)] ? $::env(FIGURES_CORNER) : "ss"}]
set max_insertion 350.0

set_thread_count 4

# The fast corner serves only the hold figures of the ports, which are taken in func.
if {$corner ni {ss ff} || ($corner eq "ff" && $mode ne "func")} {
    error "release_figures: no figures at corner $corner in mode $mode"
}

# One corner, layout and extracted wires
read_corner_libraries $corner
read_db $::env(FIGURES_DB)
read_spef $::env(FIGURES_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FIGURES_MODE_SDC)

set report [open $::env(FIGURES_OUT) w]
set missing {}

proc put {line} {
    puts $::report $line
    puts $line
}

proc miss {what} {
    lappend ::missing $what
    put "  MISSING $what"
}

# Count, worst slack in ps, start, end and check of the worst of a set of paths
proc worst_path {paths} {
    if {![llength $paths]} { return {} }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[$path slack] < [$worst slack]} { set worst $path }
    }
    list [llength $paths] [sta::time_sta_ui [$worst slack]] \
        [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]] [$worst check_role]
}

# Setup paths from registers or ports to pins or ports, one per endpoint
proc setup_paths {from to} {
    worst_path [find_timing_paths -path_delay max -from $from -to $to \
        -group_path_count 1000000 -endpoint_path_count 1]
}

# Data pins of registers. The scan links between the same flops end at SI and
# are shift paths, which scan_en holds off outside shift.
proc data_pins {cells} {
    get_pins -quiet -of_objects $cells -filter "lib_pin_name == D"
}

# Arrival of the rising clock edge at a pin: clock, early and late in ps.
# Whichever pin edge it gives is taken, so an inverted branch still counts.
proc rising_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 1 $pin]
    foreach {line clock rise fall} [regexp -all -inline -line {^\((\S+) \^\) r (\S+) f (\S+)} $text] {
        foreach window [list $rise $fall] {
            if {[regexp {^([-0-9.]+):([-0-9.]+)$} $window -> early late]} {
                return [list $clock $early $late]
            }
        }
    }
    return {}
}

put "Known-risk figures, mode $mode, corner $corner, [file tail $::env(FIGURES_DB)] with [file tail $::env(FIGURES_SPEF)]"

if {$mode eq "func" && $corner eq "ss"} {

    # Last-IP loop
    # Each core's entry (last IP, IP valid, paging context) is timed only into
    # itself, which is what back-to-back updates of one core need.
    set entry_names [expr {[info exists ::env(FIGURES_LAST_IP_NAMES)] ? $::env(FIGURES_LAST_IP_NAMES)
                           : {last_ip ip_valid paging_context}}]
    set entries {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {[regexp {^(.+\.core\[\d+\])\.([A-Za-z_]+)} $name -> core register] && $register in $entry_names} {
            dict lappend entries $core $cell
        }
    }
    put ""
    put "Last-IP loop (registers [join $entry_names {, }])"
    if {![dict size $entries]} {
        miss "last-IP loop: no register named *.core\[N\].([join $entry_names |])"
    } else {
        set registers 0
        set timed 0
        set loop_worst {}
        set lane_worst {}
        dict for {core cells} $entries {
            incr registers [llength $cells]
            set result [setup_paths $cells [data_pins $cells]]
            if {![llength $result]} {
                miss "last-IP loop: no path from $core back into itself"
                continue
            }
            lassign $result count slack
            incr timed $count
            if {![llength $loop_worst] || $slack < [lindex $loop_worst 1]} { set loop_worst $result }
            set lane [lindex [split $core .] 0]
            if {![dict exists $lane_worst $lane] || $slack < [dict get $lane_worst $lane]} {
                dict set lane_worst $lane $slack
            }
        }
        put [format "  cores %d, registers %d, paths timed %d (one per data pin)" [dict size $entries] $registers $timed]
        if {[llength $loop_worst]} {
            lassign $loop_worst count slack start end
            put [format "  worst slack %.1f ps" $slack]
            put "  from $start"
            put "  to   $end"
            dict for {lane slack} $lane_worst {
                put [format "  %-10s worst %.1f ps" $lane $slack]
            }
        }
    }

    # Capture-write bus through the corridor
    put ""
    put "Capture-write bus"
    set bus_inputs [get_ports -quiet cap_in_*]
    set stage1 [get_cells -quiet u_pass_through.stage1_*]
    set stage2 [get_cells -quiet u_pass_through.stage2_*]
    set bus_outputs [get_ports -quiet cap_out_*]
    put [format "  %-20s %6s %9s  %s" segment paths slack_ps "worst path"]
    foreach {segment from to} [list \
        "cap_in to stage 1" $bus_inputs [data_pins $stage1] \
        "stage 1 to stage 2" $stage1 [data_pins $stage2] \
        "stage 2 to cap_out" $stage2 $bus_outputs] {
        set result [expr {[llength $from] && [llength $to] ? [setup_paths $from $to] : {}}]
        if {![llength $result]} {
            miss "capture-write bus: no path for $segment"
            continue
        }
        lassign $result count slack start end
        put [format "  %-20s %6d %9.1f  %s -> %s" $segment $count $slack $start $end]
    }

    # Where the stages sit decides which segment crosses the die, so each
    # stage's flops are counted by half of the die.
    set block [ord::get_db_block]
    set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    foreach {stage cells} [list "stage 1" $stage1 "stage 2" $stage2] {
        set north 0
        foreach cell $cells {
            set inst [$block findInst [get_full_name $cell]]
            if {[lindex [$inst getLocation] 1] >= $middle} { incr north }
        }
        put [format "  %s flops: %d in the north half, %d in the south half" $stage $north [expr {[llength $cells] - $north}]]
    }
}

# Port paths
# Setup is taken at the slow corner and hold at the fast one, one path per
# endpoint. rec_ready also ends at the enables of the output clock gates, which
# are listed apart because the clock reaches a gate ahead of the registers
# behind it, so their setup check is the tighter one.
if {$mode eq "func"} {
    set side [dict get {ss max ff min} $corner]
    set check [dict get {ss setup ff hold} $corner]
    set gate_enables [get_pins -quiet u_formatter.u_out_gate*/ENA]
    set gate_names [lmap pin $gate_enables { get_full_name $pin }]
    put ""
    put "Port paths, $check at $corner (one path per endpoint)"
    put [format "  %-28s %6s %9s  %-20s %s" group paths slack_ps check "worst path"]
    foreach {group patterns ends} {
        "rx inputs"                     {rx_*}                     all
        "rec_valid, rec_data outputs"   {rec_valid rec_data[*]}    all
        "rec_ready to registers"        {rec_ready}                registers
        "rec_ready to clock gates"      {rec_ready}                gates
        "mark inputs"                   {mark_*}                   all
        "cap_in inputs"                 {cap_in_*}                 all
        "cap_out outputs"               {cap_out_*}                all
    } {
        set ports [get_ports -quiet $patterns]
        if {![llength $ports]} {
            miss "port paths: no port $patterns"
            continue
        }
        if {[get_property [lindex $ports 0] direction] eq "output"} {
            set paths [find_timing_paths -path_delay $side -to $ports -group_path_count 1000000 -endpoint_path_count 1]
        } elseif {$ends eq "gates"} {
            if {![llength $gate_enables]} {
                miss "port paths: no pin u_formatter.u_out_gate*/ENA"
                continue
            }
            set paths [find_timing_paths -path_delay $side -from $ports -to $gate_enables \
                -group_path_count 1000000 -endpoint_path_count 1]
        } else {
            set paths [find_timing_paths -path_delay $side -from $ports -group_path_count 1000000 -endpoint_path_count 1]
            if {$ends eq "registers"} {
                set paths [lmap path $paths {
                    if {[get_full_name [$path endpoint]] in $gate_names} continue
                    set path
                }]
            }
        }
        set result [worst_path $paths]
        if {![llength $result]} {
            miss "port paths: no $check path for $group"
            continue
        }
        lassign $result count slack start end role
        put [format "  %-28s %6d %9.1f  %-20s %s -> %s" $group $count $slack $role $start $end]
    }
}

# Insertion at the OCC roots, at the slow corner
# The sinks behind a root are found by walking its tree forward through every
# cell whose output carries a clock in this mode, down to register and macro
# clock pins. Insertion is taken midway between the early and late arrival, as
# the clock report takes it, because both carry the 5% derate.
if {$corner eq "ss"} {
    set register_clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set register_clock_pins [get_full_name $pin] 1
    }
    put ""
    put "OCC roots (arrival of the rising edge from the clock pin in ps, early:late and midway, cap $max_insertion ps)"
    put [format "  %-10s %-8s %15s %6s %6s %15s %6s %6s  %s" occ clock root mid sinks latest mid margin "latest sink"]
    foreach occ {u_occ_core u_occ_rx} {
        set roots {}
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet $occ.u_mux.*] -filter "direction == output"] {
            if {[sta::is_clock $pin]} { lappend roots $pin }
        }
        if {[llength $roots] != 1} {
            miss "$occ: [llength $roots] clock outputs in $occ.u_mux, where one is expected"
            continue
        }
        set root [lindex $roots 0]
        set root_arrival [rising_arrival $root]
        if {![llength $root_arrival]} {
            miss "$occ: no rising clock arrival at [get_full_name $root]"
            continue
        }
        lassign $root_arrival clock root_early root_late

        set sinks {}
        set visited {}
        set frontier [list $root]
        while {[llength $frontier]} {
            set next {}
            foreach driver $frontier {
                foreach net [get_nets -quiet -of_objects $driver] {
                    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                        set name [get_full_name $load]
                        if {[dict exists $visited $name]} continue
                        dict set visited $name 1
                        set clock_outputs {}
                        foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
                            if {[sta::is_clock $output]} { lappend clock_outputs $output }
                        }
                        if {[llength $clock_outputs]} {
                            lappend next {*}$clock_outputs
                        } elseif {[dict exists $register_clock_pins $name]} {
                            lappend sinks $load
                        }
                    }
                }
            }
            set frontier $next
        }

        set latest {}
        set unparsed 0
        foreach sink $sinks {
            set arrival [rising_arrival $sink]
            if {![llength $arrival]} {
                incr unparsed
                continue
            }
            lassign $arrival sink_clock early late
            set mid [expr {($early + $late) / 2}]
            if {![llength $latest] || $mid > [lindex $latest 3]} {
                set latest [list [get_full_name $sink] $early $late $mid]
            }
        }
        if {![llength $latest] || $unparsed} {
            miss "$occ: [llength $sinks] sinks behind [get_full_name $root], $unparsed without a rising clock arrival"
            continue
        }
        lassign $latest sink_name sink_early sink_late sink_mid
        put [format "  %-10s %-8s %15s %6.1f %6d %15s %6.1f %6.1f  %s" $occ $clock \
            [format %.1f:%.1f $root_early $root_late] [expr {($root_early + $root_late) / 2}] [llength $sinks] \
            [format %.1f:%.1f $sink_early $sink_late] $sink_mid [expr {$max_insertion - $sink_mid}] $sink_name]
    }
}

# Macro clock gates
# Where each macro clock pin has a gate of its own (release 2.1), every gate's
# enable is timed for setup at the slow corner, with the gate's lead over its
# macro pin, and the macros' inputs for hold at the fast corner, by group.
set macro_gates [get_cells -quiet {*.u_clock_gate.u_cell *.u_write_gate.u_cell *.u_read_gate.u_cell}]
if {[llength $macro_gates]} {
    set groups {
        "return stacks"          u_return_stack*.u_clock_gate.u_cell
        "reassembly banks"       u_dispatch.u_bank_*.u_clock_gate.u_cell
        "output buffer"          u_formatter.u_out_*ram?.u_clock_gate.u_cell
        "elastic buffer, write"  u_elastic.*.u_write_gate.u_cell
        "elastic buffer, read"   u_elastic.*.u_read_gate.u_cell
    }
    if {$corner eq "ss" && $mode ne "shift"} {
        put ""
        put "Macro gate enables, setup at ss, and each gate's clock lead over its macro pin (rising edge, midway, ps)"
        put [format "  %-48s %-22s %9s %8s %8s  %s" gate group slack_ps gate_clk macro_clk "worst path from"]
        set counted 0
        foreach {group pattern} $groups {
            foreach gate [get_cells -quiet $pattern] {
                set name [get_full_name $gate]
                set paths [find_timing_paths -path_delay max -to [get_pins $name/ENA] -group_path_count 1 \
                    -endpoint_path_count 1]
                set result [worst_path $paths]
                set gate_clock [rising_arrival [get_pins $name/CLK]]
                set macro_pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/GCLK]] \
                    -filter "direction == input"]
                set macro_clock {}
                # The gate drives a feed buffer and, for a far macro, a repeater: the macro pin is found
                # down that chain.
                for {set level 0} {$level < 4 && [llength $macro_pin] == 1} {incr level} {
                    set cell [get_cells -of_objects $macro_pin]
                    if {[string match fake* [get_property $cell ref_name]]} {
                        set macro_clock [rising_arrival $macro_pin]
                        break
                    }
                    set macro_pin [get_pins -quiet -of_objects [get_nets -of_objects \
                        [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"]
                }
                if {![llength $result] || ![llength $gate_clock] || ![llength $macro_clock]} {
                    miss "macro gates: $name has no enable path, clock arrival or macro pin"
                    continue
                }
                lassign $result count slack start end role
                set gate_mid [expr {([lindex $gate_clock 1] + [lindex $gate_clock 2]) / 2}]
                set macro_mid [expr {([lindex $macro_clock 1] + [lindex $macro_clock 2]) / 2}]
                put [format "  %-48s %-22s %9.1f %8.1f %8.1f  %s" $name $group $slack $gate_mid $macro_mid $start]
                incr counted
            }
        }
        set expected [expr {[info exists ::env(FIGURES_MACRO_GATES)] ? $::env(FIGURES_MACRO_GATES) : 20}]
        if {$counted != $expected} {
            miss "macro gates: $counted gates timed, not $expected"
        }
    } elseif {$corner eq "ff"} {
        put ""
        put "Macro inputs, hold at $corner (one path per endpoint)"
        put [format "  %-22s %6s %9s  %s" group paths slack_ps "worst path"]
        foreach {group pattern} {
            "return stacks"     u_return_stack*.u_macro
            "reassembly banks"  u_dispatch.u_bank_*.u_macro
            "output buffer"     u_formatter.u_out_*ram?.u_macro
            "elastic buffer"    u_elastic.*.u_macro
        } {
            set inputs [get_pins -quiet -of_objects [get_cells -quiet $pattern] \
                -filter "direction == input && is_clock == 0"]
            set paths [find_timing_paths -path_delay min -to $inputs -group_path_count 1000000 -endpoint_path_count 1]
            set result [worst_path $paths]
            if {![llength $result]} {
                miss "macro inputs: no hold path into the $group"
                continue
            }
            lassign $result count slack start end role
            put [format "  %-22s %6d %9.1f  %s -> %s" $group $count $slack $start $end]
        }
    }
}

close $report
if {[llength $missing]} {
    error "release_figures: [llength $missing] figures not found in mode $mode: [join $missing {; }]"
}
