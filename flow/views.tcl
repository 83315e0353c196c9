# Hand-off views of the final layout: the abstract LEF, or the timing model of one mode at one corner

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set_thread_count 4

# One corner a session
# With both corners loaded, a fast view takes the slow clock-to-output times,
# which hides hold at the top.
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {ss SS ff FF} $corner]
define_corners $corner
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${kit_corner}_nldm_220123.lib
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}
read_db $::env(FLOW_DB)

if {$::env(VIEW_MODE) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/nisqually_ptd.lef
    puts "views: wrote $out_dir/nisqually_ptd.lef"
} else {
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
}
