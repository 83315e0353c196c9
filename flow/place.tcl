# Placement stage: global placement, spare cells, scan stitching, repair, detailed placement

source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(FLOW_SDC)

# Signals stay on M2 to M7, clocks on M4 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7

# Global placement
# Cells, taps, macros and the scan flops fill about 56% of the core; 0.65 leaves the
# corridor's blockage and the channels some air.
flow_hook before_global_placement
global_placement -timing_driven -density 0.65 -skip_io
save_stage 3_1_global_place

# Spare cells, fixed at their grid points while the OCC is still held
source [file join [file dirname [info script]] spares.tcl]
save_stage 3_1_spares

# The clk_core OCC, held at the die centre so far, may move as little as
# legalization needs from here on.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_occ_core.* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

source [file join [file dirname [info script]] scan_stitch.tcl]
save_stage 3_2_scan_stitch

# Repair
# Every switching port gets its own buffer. The chains and the new port buffers
# change the netlist, so the constraints are read again before timing.
read_sdc $::env(FLOW_SDC)
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
flow_hook after_placement_repair
save_stage 3_3_repair

# Detailed placement
# The corridor's partial blockage turns soft: its rows hold fixed taps, which the
# legalizer accepts under no harder blockage.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        $blockage setMaxDensity 0
        $blockage setSoft
    }
}
detailed_placement
optimize_mirroring
check_placement -verbose
flow_hook after_detailed_placement
save_stage 3_4_place

write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(FLOW_OUT)/3_place.v
report_design_area
report_worst_slack -max
report_tns
