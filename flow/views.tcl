# Hand-off views of the final layout: the abstract LEF, a timing model, or the constraints of one mode

set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set kind $::env(VIEW_KIND)

# Constraints of one mode as the timer resolved them
# Both corners are loaded, as the sign-off reads them, so the register that the
# port budgets count from is the one nearest the mean arrival at either corner.
# The parasitics are read before the mode SDC, so that choice is made on the
# extracted wires, and again after it, so the loads that it sets are timed.
if {$kind eq "sdc"} {
    source [file join [file dirname [info script]] setup.tcl]
    set mode $::env(VIEW_MODE)
    set ::clock_tree_built 1
    read_spef $::env(FLOW_SPEF)
    read_sdc $::env(VIEW_MODE_SDC)
    read_spef $::env(FLOW_SPEF)
    write_sdc -no_timestamp $out_dir/nisqually_ptd_$mode.sdc
    foreach corner {ss ff} {
        set setup [lmap path [find_timing_paths -path_delay max -corner $corner -group_path_count 1] {
            sta::time_sta_ui [$path slack] }]
        set hold [lmap path [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
            sta::time_sta_ui [$path slack] }]
        puts [format "views: slack %s %s setup %.3f hold %.3f" $mode $corner \
            [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
    }
    puts "views: wrote $out_dir/nisqually_ptd_$mode.sdc"
    exit
}

source [file join [file dirname [info script]] libraries.tcl]
set_thread_count 4

# One corner a session
# With both corners loaded, a fast view takes the slow clock-to-output times,
# which hides hold at the top.
set corner $::env(VIEW_CORNER)
read_corner_libraries $corner
read_db $::env(FLOW_DB)

if {$kind eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/nisqually_ptd.lef
    puts "views: wrote $out_dir/nisqually_ptd.lef"
    exit
}

# Timing model
# The constraints are a run-time copy without the input driving cell, which
# the model would otherwise count into every arc from an input.
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_DIR)/$mode.sdc
read_spef $::env(FLOW_SPEF)
write_timing_model -corner $corner -library_name nisqually_ptd_${mode}_$corner -cell_name nisqually_ptd \
    $out_dir/nisqually_ptd_${mode}_$corner.lib
puts "views: wrote $out_dir/nisqually_ptd_${mode}_$corner.lib"
