# Timing of one mode on a saved stage: setup at ss and hold at ff, by clock

source [file join [file dirname [info script]] setup.tcl]

# Every query of the constraints must find something.
set unmatched {}
foreach query {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
    rename $query _unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [_unchecked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}
read_sdc $::env(FLOW_MODE_SDC)
foreach query {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename _unchecked_$query $query
}

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set mode [file rootname [file tail $::env(FLOW_MODE_SDC)]]
set report_dir $::env(FLOW_OUT)/reports
file mkdir $report_dir
set summary [open $report_dir/timing_$mode.txt w]

# Slack by clock
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {side corner} {max ss min ff} {
        set paths [find_timing_paths -path_delay $side -corner $corner -path_group $name -group_path_count 1000 -slack_max 0]
        set worst [find_timing_paths -path_delay $side -corner $corner -path_group $name -group_path_count 1]
        set slack [expr {[llength $worst] ? [format %.1f [sta::time_sta_ui [[lindex $worst 0] slack]]] : "none"}]
        set total 0.0
        foreach path $paths { set total [expr {$total + [sta::time_sta_ui [$path slack]]}] }
        puts $summary [format "%-8s %-9s %-5s %-3s worst %8s ps  total %10.1f ps  failing %d" \
            $mode $name [expr {$side eq "max" ? "setup" : "hold"}] $corner $slack $total [llength $paths]]
    }
}

# Constraints
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_text -> unconstrained
puts $summary "unmatched queries: [llength $unmatched]"
foreach query $unmatched { puts $summary "  $query" }
puts $summary "unconstrained endpoints: $unconstrained"
puts $summary $setup_text
close $summary

report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $report_dir/paths_${mode}_setup.txt
report_checks -path_delay min -corner ff -group_path_count 5 > $report_dir/paths_${mode}_hold.txt

# A sign-off mode may leave endpoints to another mode (the chain heads outside
# shift, for example); the layout's own constraints, which hold all modes, may not.
if {[llength $unmatched]} {
    error "timing: [llength $unmatched] queries in the $mode constraints match nothing; see $report_dir/timing_$mode.txt"
}
if {$mode eq "nisqually_ptd" && $unconstrained} {
    error "timing: $unconstrained endpoints are unconstrained; see $report_dir/timing_$mode.txt"
}
