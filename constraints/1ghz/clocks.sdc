# Clocks, uncertainty and derates of the 1 GHz grade, in ps (ASAP7 libraries)
# clk_core runs at 1 GHz; clk_rx (the PCS) and scan_clk keep the rates of
# releases 1.0 to 1.2, and the uncertainties keep their values in ps.

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_rx -period 1600 [get_ports clk_rx]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 38 [get_clocks clk_core]
set_clock_uncertainty -setup 48 [get_clocks clk_rx]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# No generated clocks at the OCC outputs: each master clock is propagated through
# its OCC, and the mode's case analysis picks the arm.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram and fakeregfile views are typical only, so their own delays get
# twice the derate of the cells around them.
set typical_only_macros [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only_macros
set_timing_derate -late -cell_delay 1.10 $typical_only_macros
