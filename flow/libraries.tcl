# Cell libraries and macro views of nisqually_ptd in ASAP7, for one corner or several

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}

# Defines the corners named (ss, ff) and reads the kit's NLDM libraries of each.
# The first corner named sets the units (ps, fF), so the slow one comes first
# where both are loaded. The macros have one typical view, which serves each
# corner. A session that times one corner alone names only that one: with
# several loaded, a view or delay file of the fast corner can take the slow
# corner's clock times.
proc read_corner_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        set kit_corner [dict get {ss SS ff FF} $corner]
        foreach vt {LVT RVT SLVT} {
            read_liberty -corner $corner $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
            read_liberty -corner $corner $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $::lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $::lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $::lib_dir/asap7sc7p5t_SEQ_LVT_${kit_corner}_nldm_220123.lib
        foreach master $::macro_masters {
            read_liberty -corner $corner $::lib_dir/$master.lib
        }
    }
}
