First clock trees and routing
=============================

This run took the placed design through the clock trees, post-tree repair, global routing, hold repair on the global
routes, detailed routing and fill (``make cts``, ``make route``). It is the first run with propagated clocks, so it is
the first that can be held to the clock budget of the Nisqually-PTD specification (Budgets, Clock tree): at most 350 ps
of insertion from each clock pin, OCC included, and at most 80 ps of skew per domain and mode, at SS.

The flow was worked out on the placed database of the run recorded in "Placement with the clock multiplexer in kit
cells" (48,009 cells), and the comparisons below were made there. The final figures come from the same scripts on the
placement of the RTL that gives each lane's packer a fourth output record (49,403 cells, 13,152 clk_core registers). On
both, every domain meets both limits after routing, and every mode meets setup and hold at SS and FF on the extracted
wires.

Clock structure
---------------

Both OCC multiplexer outputs are the roots, and the master clocks propagate through them. Before the tree is built we
change a few things that the placed database gets wrong or that the tree builder does poorly:

* The clk_core OCC sat at the west edge, by the test pins, because nothing holds it at the die centre. Its 19 clock,
  window and glue cells are moved to the centre and legalized. Left there, the raw clk_core wire alone was about 200 um.
* The 115 clock gates with more than four registers behind them, and both OCC gates, become ICGx4, and each OCC's OR
  becomes AO21x2. With ICGx1 every gated branch needed a level more, and the free branches waited for it.
* The tree uses SLVT buffers only and is estimated with M5 and M6 wire values. Clock paths are held to 60 ps of slew at
  SS, and the builder aims its leaves at 46 ps.
* The 20 SRAM clock pins are taken off before the tree and each gets a BUFx12f at its pin afterwards, fed from the input
  of a nearby leaf buffer whose arrival is close to the tree's median. Left on, the builder balanced them on a tree of
  their own and every register came about 40 ps later.
* In shift, scan_clk reaches both trees, and the clk_rx tree (175 sinks) arrived about 120 ps before the clk_core tree.
  Four buffers at the clk_rx OCC output put the two medians within 7 ps. The OCC window flops, which count on the raw
  clock, get buffers too, so that they sit between the functional and the capture arrivals of their own tree.
* Trunk nets (those that reach no register or macro) are routed on M6 and M7 with a rule of double spacing.

The trunk rule could not be the double-width, double-spacing rule of the plan. ASAP7 allows only 0.032, 0.16, 0.288,
0.416 and 0.544 um on M6 and M7, so the router wrote every double-width segment back at 0.032 um as taper. We tried the
next legal width as well, on the first tree of this run:

========================== ==================== ==================== =====================
Trunk rule                 Capture insertion    Capture skew         Detailed route time
                           (max, routed, ps)    (routed, ps)
========================== ==================== ==================== =====================
2x width, 2x spacing       344.1 (all taper)    65.1                 22 s
0.16 um, 0.072 um spacing  367.0                84.4                 95 s
2x spacing only            338.0                66.0                 22 s
========================== ==================== ==================== =====================

The wide rule adds capacitance that a tree balanced on thin wires does not expect, so the run keeps double spacing
alone. In the final layout 6.4 mm of trunk lie on M6 and M7, and 30 um near pins lost the rule.

Other ideas were judged on the first placement, on the estimate at the clock tree (capture mode, clk_core, ps). The
first five rows aimed the leaves at 60 ps and bounded skew inside the tree builder. Neither setting is among OpenROAD's
commands, so the run gives the slew as a clock-path transition limit in the constraints instead:

======================================================= ======= ======= ====== =============================
Tree                                                    Mean    Max     Skew   Note
======================================================= ======= ======= ====== =============================
LVT buffers, macros on the nearest leaf                 376     443     115    macros 328 to 443
SLVT buffers                                            336     413     129
SLVT, ICGx4                                             295     368     118    macros 254 to 368
SLVT, ICGx4, macros left on the tree                    332     354     77     flops later by about 40
SLVT, ICGx4, macro buffers by arrival                   296     329     63     setup 66 ps
Same, slew as a transition limit (this run)             289     321     45     setup 47 ps
======================================================= ======= ======= ====== =============================

The last tree has less skew and insertion, and its clock pins see at most 50 ps of slew after routing against 63 ps
before, but 20 ps less setup slack, since some gated branches in the lanes now launch later than their neighbours
capture. Raising the buffers between the clk_core pin and the OCC to BUFx16f was tried as well and added 4.5 ps.

Clock figures
-------------

From ``make clock-report`` on the final placement, midway between early and late arrival at SS, over every register and
macro clock pin that each clock reaches in the mode. The estimate is on the clock tree's database, the routed figures
use the extracted parasitics of the routed database (in ps):

======== ========== ======= ====================== ======================
Mode     Domain     Sinks   After the tree         After routing
                            min / mean / max, skew min / mean / max, skew
======== ========== ======= ====================== ======================
func     clk_core   13,152  253 / 272 / 300, 47    254 / 275 / 306, 52
func     clk_rx     175     277 / 279 / 297, 20    269 / 272 / 291, 22
shift    scan_clk   13,317  271 / 290 / 324, 53    260 / 281 / 312, 52
shift    clk_core   5       300, 0                 306, 0
shift    clk_rx     5       297, 0                 291, 0
capture  clk_core   13,152  276 / 295 / 314, 37    277 / 298 / 317, 40
capture  clk_rx     175     296 / 309 / 316, 20    291 / 302 / 307, 16
======== ========== ======= ====================== ======================

In shift, clk_core and clk_rx reach only their OCC's window flops. The largest insertion after routing is 317 ps, which
leaves 33 ps, and the largest skew 52 ps. On the first placement the same scripts gave 325 ps and 52 ps after routing.
There, OpenROAD's own timer on the same SPEF gave 326.1 ps and 52.0 ps for capture clk_core, against our 324.8 and 52.1,
but its placement estimate of the tree gave 337.8 ps against our 321.2, so the estimate at the tree is the optimistic
one. The routed leaves ran mostly on M3 and M4 (17 of 29 mm), not on the M5 and M6 that the estimate assumes.

A late clk_core sink in capture on the first tree (routed, late arrival, SS) shows where the insertion goes:

::

     23.27   29.02 ^ clkbuf_0_clk_core/Y (BUFx6f_ASAP7_75t_SL)
     40.57   69.59 ^ clkbuf_1_0__f_clk_core/Y (BUFx6f_ASAP7_75t_SL)
     15.68   85.27 ^ clkbuf_leaf_1_clk_core/Y (BUFx6f_ASAP7_75t_SL)
     18.45  103.72 ^ u_occ_core.u_gate.u_cell/GCLK (ICGx4_ASAP7_75t_L)
     14.65  118.37 ^ _47584_/Y (AO21x2_ASAP7_75t_SL)
     23.99  142.37 ^ u_occ_core.u_mux.u_cell/Y (AO22x2_ASAP7_75t_SL)
     ...
     37.92  362.42 ^ clkbuf_leaf_0__13972_/Y (BUFx6f_ASAP7_75t_SL)
      3.58  366.00 ^ u_formatter.packer[0].entry[1].slot[3].data[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)

The pin and the OCC take 142 ps of it, against about 120 ps in the plan, and 85 ps of that are the three buffers that
the builder put between the east pin and the OCC gate.

Constraints in the flow
-----------------------

Two faults of the layout's constraints showed up only with the tree in place, and the clock tree script works around
both after it reads them again:

* scan_en is launched from the rising edge of scan_clk. The SE pins then missed hold by up to 108 ps and each OCC's AND
  gate had a clock-gating hold check 4.8 ns short, and the first hold repair added 6,998 buffers and still failed. No
  sign-off mode has these checks, since each holds scan_en constant, and the tester moves scan_en only while scan_clk is
  low. The flow launches scan_en from the falling edge of scan_clk, with the same 3 ns budget.
* The elastic buffer's crossings waive hold for every clock, but shift now times them as scan_clk paths, and after the
  first repair eight of them missed hold in shift by up to 8.7 ps. The flow narrows the waivers to paths between clk_rx
  and clk_core.

Both corrections belong in the layout's constraints, where the flow would no longer need them. A third setting is the
flow's own: the 429 registers fed from data inputs through buffers alone keep 20 ps more hold uncertainty. Port budgets
count from the mean arrival of the tree, and each sign-off mode picks its own reference register on the routed tree. On
the first placement that register lay 11 ps earlier in shift than the one the flow had picked at the tree, and routing
took another 6 ps from the port path, so a chain head at scan_in[25] missed hold in shift by 16 ps while the flow saw it
met. The clock tree stage writes the constraints it timed with, and the routing stage reads those.

Timing
------

Slack by mode on the final placement, with ideal clocks after placement, after the tree (estimate) and after routing
(extracted), in ps. Total negative slack is 0 in every case.

======== ========= ========= ========= ======== ======== ========= ========= ======== ========
Mode     Placement Tree                                  Routed
         setup SS  setup SS  setup FF  hold SS  hold FF  setup SS  setup FF  hold SS  hold FF
======== ========= ========= ========= ======== ======== ========= ========= ======== ========
func     61.1      52.4      323.9     16.5     5.1      48.3      325.1     21.2     5.5
shift              928.4     1077.6    16.5     5.1      937.2     1080.4    21.2     5.5
capture  61.1      52.4      323.9     16.5     5.1      48.3      325.1     21.2     5.5
======== ========= ========= ========= ======== ======== ========= ========= ======== ========

On the first placement setup went from 99 ps (ideal clocks) to 47 ps at the tree and 56 ps after routing. The worst path
at its tree ran from ``u_lane1.e_window`` to ``u_lane1.u_split_bits[42]``, launched behind the lane's extract gate at
286 ps and captured behind its update gate at 229 ps.

Hold took 2,720 buffers at the tree and 2,123 more at the global route, where the routes took 12 to 15 ps from the
estimate. On the first placement 2,082 of the 2,187 buffers added at the global route went onto scan links (SI pins).
Freeing the kit's HB delay cells for hold repair cut the buffers at the tree by about a quarter, and a repair margin of
0 instead of 5 ps cut 5,109 to 3,636 with the same worst slack on the first tree. There, too, a 3 ps margin at the
global route left every end positive after extraction, where no margin left one end at -0.6 ps, for about the same
number of cells.

Routing
-------

The congestion map of the clock tree's database peaks in the gcells next to the output buffer's M4 pin edges (x = 136
and 152 um) and around the clk_core OCC, with 17% of all tracks used. We held back a quarter of M2 and M3 and 0.15 of M4
to M7. With a quarter on every layer 106 gcell edges went one track over the adjusted capacity on the first placement,
against six to twelve with this setting, and 21 on the final placement. None went over the real capacity, so the global
route has no overflow.

The kit's LEFs have no antenna rules, so the antenna check counted nothing. Detailed routing took 22 s on 8 threads and
left 8 violations, and the rule check of the filled layout finds 25 in all, the same on both placements. Every one lies
on M4 at the centre line, where the stacked dispatcher banks and the output buffer's macros lie 24 nm apart, between
their edge shapes and the VSS rails there:

::

    violation type: Metal Spacing
        srcs: inst:u_dispatch.u_bank_l0_b0.u_macro inst:u_dispatch.u_bank_l1_b0.u_macro
        bbox = (33.4400, 96.1200) - (50.1600, 96.1440) on Layer M4

These come from the macro placement and cannot be routed away. The check also warns that the dispatcher banks abut side
by side.

Size and run time
-----------------

On the final placement:

================================ =========== =========== ===========
Figure                           Placement   Clock tree  Routed
================================ =========== =========== ===========
Cells (no taps, macros, fill)    49,403      53,320      55,443
Clock tree buffers                           757         757
Hold buffers                     2           2,722       4,845
SLVT cells                       1,226       1,719       1,719 (3.1%)
Design area, um2                 19,325      19,636      19,760
Utilization (cells and macros)   55.1%       56.0%       56.4%
================================ =========== =========== ===========

On 8 threads the clock tree stage took 64 s (13 s for the trees), and the routing stage 40 s (global route 3 s, hold
repair 7 s, detailed route 22 s). The clock report takes 8 s a mode, and 3.5 minutes a mode in OpenROAD.

The clock report fails as it should on a tighter limit. With ``make clock-report CLOCK_MAX_INSERTION=100`` every domain
reads FAIL and make stops with "clock_report: 2 domains of mode func over 100 ps of insertion or 80 ps of skew", and
with ``CLOCK_MAX_SKEW=40`` func clk_core (47 ps) and shift scan_clk (53 ps) fail on skew alone.

Next run
--------

* Hold the clk_core OCC at the die centre from the floorplan on, so that placement and the scan chains see it there.
* Move the two constraint corrections above into the layout's constraints.
* Leave at least one M4 pitch more between the stacked macros at the centre line, and between the dispatcher banks, to
  clear the 25 violations.
* Put one strong buffer at the clk_core pin driving the M6 and M7 trunk to the OCC, in place of the builder's three
  (85 ps), to win back insertion margin.
* Reorder the scan chains along the clock leaves after the tree, which should save most of the 4,800 hold buffers on SI
  pins.
* Win back the setup that the gated lane branches cost, by useful skew at those gates or by timing-driven balancing of
  the two gates.

Not run or not checked
----------------------

Sign-off was not run on the routed layout, so its clock checks (clock-pin slew at the typical corner and the spread of
the port registers around the mean arrival) are unchecked. At SS the clock pins see at most 49 ps. The equivalence check
was not run on the routed netlist, and no GDS was written. The SRAM views have typical timing only, so every figure on a
macro path, the 50 ps hold at the macro inputs included, is an estimate.
