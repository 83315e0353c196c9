# Metal-only ECO, last step: the spliced layout checked, saved, extracted and timed

source [file join [file dirname [info script]] libraries.tcl]
set_thread_count 4
read_corner_libraries {ss ff}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}
read_def $::env(ECO_SPLICED_DEF)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set out_dir $::env(FLOW_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir

# Rule check of the whole layout
drt::check_drc -output_file $report_dir/7_3_drc.rpt
set channel [open $report_dir/7_3_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
puts "eco: $violations violations in the layout"

# Layout, netlist and extracted wires
write_db $out_dir/7_eco.odb
write_def $out_dir/7_eco.def
write_verilog $out_dir/7_final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/7_eco.spef
read_spef $out_dir/7_eco.spef

# Timing of the joined paths after the change, beside the figures before it
# ECO_REPORT_NETS names the joined nets, and ECO_PATH_REPORTS pairs of a net
# and the report file of its worst setup path.
set channel [open $report_dir/7_3_after.txt w]
foreach name $::env(ECO_REPORT_NETS) {
    foreach {check corner} {max ss min ff} {
        set path [lindex [find_timing_paths -through [get_nets $name] -path_delay $check -corner $corner \
            -group_path_count 1] 0]
        set slack [sta::time_sta_ui [$path slack]]
        puts $channel [format "%-28s %-4s %s %8.1f ps" $name $check $corner $slack]
        puts [format "eco: through %s, %s at %s, worst slack %.1f ps" $name $check $corner $slack]
    }
}
close $channel
foreach {name file} $::env(ECO_PATH_REPORTS) {
    report_checks -through [get_nets $name] -path_delay max -corner ss -format full_clock_expanded \
        -fields {capacitance slew fanout input_pin} > $report_dir/$file
}

# The whole layout
foreach {check side corner} {setup max ss hold min ss hold min ff} {
    set worst [lmap path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
        sta::time_sta_ui [$path slack] }]
    puts [format "eco: %s at %s, worst slack %.1f ps" $check $corner [tcl::mathfunc::min {*}$worst]]
}
report_check_types -max_slew -max_capacitance -violators
