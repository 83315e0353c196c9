Placement with the clock multiplexer in kit cells
=================================================

This run took the RTL at the commit that builds ``ptd_clock_mux`` from kit cells and keeps records out of the output
buffer while the output stage has room, with the lane and return-stack arrays padded to a power of two, through synthesis
and detailed placement. It is the first run in which shift mode can be judged.

Shift mode
----------

With the multiplexer built of INVx2 and AO22x2, the functional clocks reach only each OCC's window logic in shift, and
scan_clk clocks every other register. Setup at SS in shift went from -3,687 ps (clk_core) and -2,767 ps (clk_rx) to
+934 ps and +1,377 ps, and scan_clk has +4,346 ps.

Size
----

================================ =========== ===========
Figure                           Synthesis   Placement
================================ =========== ===========
Cells (no taps, no macros)       44,252      48,009
Taps                                         5,505
Registers                        12,786      12,786
Design area, um2                 17,183      18,925
Utilization (cells and macros)               54.2%
SLVT share of cells                          2.0% (964)
================================ =========== ===========

At 16 cores per lane the placed count is 48,009 before the clock trees and hold buffers, which the first placement run put
at about 1,300 to 4,000 more. Synthesis at the other sizes (same script, parameter overridden, not placed) gave:

================ ================= ========== ===========================
CORES_PER_LANE   Synthesized cells Registers  Return-stack macros
================ ================= ========== ===========================
12               39,353            11,210     8 (two idle)
16               44,252            12,786     8
20               46,775            14,024     10
================ ================= ========== ===========================

With placement adding about 8.5% (48,009 against 44,252 at 16), 12 would place about 42,700 cells and 20 about 50,750,
before the tree and hold buffers. 20 comes nearer 50,000 before the tree but not after it, and it needs 20 macros against
the 18 of the plan, so CORES_PER_LANE stays at 16.

Timing
------

Setup at SS and hold at FF after placement, with ideal clocks, by mode (ps):

======== ========== ======== ======= ========== ========== ========
Mode     clk_core   clk_rx   scan    clk_core   clk_rx     scan
         setup      setup    setup   hold       hold       hold
======== ========== ======== ======= ========== ========== ========
func     98.8       668.0    none    2.3        -11.5      none
capture  98.8       668.0    none    2.3        -11.5      none
shift    934.3      1376.6   4346.1  17.9       14.4       -11.5
======== ========== ======== ======= ========== ========== ========

clk_core keeps 99 ps (8% of the period) in func and capture. The 35 ps lost against the first placement come from the
packer's new write condition, which lies on the path from the lanes' record outputs to the packer's slot clock gates.
The worst clk_core path in func runs through the lane's TNT merge (report excerpt, ideal clocks, SS, 25 cells):

::

    Startpoint: u_lane1.e_window$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_lane1.open_bits[12]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_core)
       98.93   98.93 ^ u_lane1.e_window$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       ...
       52.02 1089.09 v _62920_/Y (AO32x1_ASAP7_75t_R)
            1089.12   data arrival time
     -38.00 1212.00   clock uncertainty
     -24.03 1187.97   library setup time
              98.84   slack (MET)

Hold is not repaired before the clock tree, so the hold figures show only where the tree and repair will have work: 69
endpoints, all under 12 ps.

Not run or not checked
----------------------

The clock tree, hold repair and routing were not run. The SRAM views have typical timing only, so every figure on a macro
path is an estimate.
