# Synthesis of nisqually_ptd at the slow corner (gatesyn).
# Words: netlist, report folder, stages folder, SDC, then the RTL files.
lassign $argv netlist report_dir stages_dir sdc_file
set rtl_files [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 4

# Libraries
# The first library sets the units (ps, fF), so the macros come last. Flops and
# clock gates exist only in the LVT sequential library, which makes LVT the base
# for every register and clock cell.
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# Cells barred from mapping
# Scan flops are swapped in after the floorplan, so every inferred flop must be a
# QN flop with an SDFH or SDFL twin: DFFHQx4 and DFFLQx4 (Q only) and the latches
# have none. DFFASRHQNx1 stays allowed because the reset synchronizers need an
# asynchronous clear, which no ASAP7 scan flop has; those flops stay unscanned.
# Clock gates are only instantiated.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4_ASAP7* DFFLQx4_ASAP7*
    DHLx*_ASAP7* DLLx*_ASAP7*
}

# Registers and their polarity
# Every register of the RTL keeps its own flop, also constant and duplicate ones,
# and stores the RTL's value, so the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top nisqually_ptd -unit_per_file {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Clock paths stay as written: the instantiated clock gates, and each OCC's
# test-clock gates and multiplexer, which otherwise merge into complex gates
# that case analysis on test_mode and scan_en cannot close.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells {u_occ_core.u_mux u_occ_rx.u_mux}]
set_dont_touch [get_nets {u_occ_core.test_clk u_occ_rx.test_clk u_occ_core.gated_clk u_occ_rx.gated_clk}]

synthesize -effort medium -stages $stages_dir

# Reports
file mkdir $report_dir
report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_estimate > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
write_register_record $report_dir/synth_registers.tsv

write_netlist $netlist
