# Delays of the final layout at one corner, for the timed netlist simulations

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}

set_thread_count 4

# One corner a session
# With both corners loaded the file would need a scene each, and a simulator
# reads one set of values anyway.
set corner $::env(SDF_CORNER)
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

# Layout, constraints and extracted wires
# The layout's constraints name the slow library in their driving cells, so
# other corners read a run-time copy that names their own.
read_db $::env(FLOW_DB)
set sdc_file $::env(FLOW_SDC)
if {$kit_corner ne "SS"} {
    set handle [open $sdc_file]
    set text [string map [list _SS_nldm _${kit_corner}_nldm] [read $handle]]
    close $handle
    set sdc_file [file rootname $::env(SDF_FILE)].sdc
    set handle [open $sdc_file w]
    puts -nonewline $handle $text
    close $handle
}
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(FLOW_SPEF)

# Delays
# The timer leaves the set and clear arcs of the reset synchronizer flops
# untimed, so the file gives them 0. The OCC bench holds both resets high.
write_sdf -divider / -digits 3 $::env(SDF_FILE)
puts "write_sdf: $corner delays in $::env(SDF_FILE)"
