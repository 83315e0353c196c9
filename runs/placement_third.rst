Placement with four-record packers
==================================

This run took the RTL at the commit that gives each lane's packer a fourth output record through synthesis and detailed
placement, with the flow and constraints unchanged otherwise. It checks what the extra record costs in size and timing.

================================ ================== ==================
Figure                           placement_second   this run
================================ ================== ==================
Synthesized cells                44,252             45,649
Registers                        12,786             13,306
Placed cells (no taps)           48,009             49,403
SLVT share                       2.0%               2.5%
Design area, um2                 18,925             19,325
Utilization (cells and macros)   54.2%              55%
clk_core setup, func (ps)        98.8               61.1
clk_rx setup, func (ps)          668.0              691.6
clk_core setup, shift (ps)       934.3              972.6
scan_clk setup, shift (ps)       4,346.1            4,448.1
================================ ================== ==================

The two extra packer records cost 520 flops and 1,394 placed cells. clk_core keeps 61 ps (5% of the period) in func and
capture, with ideal clocks; the latest paths still run from the lanes' window registers through the TNT merge. Hold before
the tree shows 2 clk_core endpoints at -4.7 ps and 69 clk_rx endpoints at about -12 ps at FF, which the repair after the tree
takes care of.

The clock trees and routing were not run on this placement.
