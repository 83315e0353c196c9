Second sign-off: hold buffers, clock margins and clock slew
============================================================

This run rebuilt the frozen RTL (commit 01eee95) with the flow of commits 16552a3 and 1e1049f: the clk_core OCC held at the
die centre from the floorplan on, the scan chains stitched again on the clock tree, hold repair that pads only the ends that
miss, two root buffers for clk_core, larger buffers behind the clock gates, clock-net drivers sized for the 45 ps slew limit,
and 12 ps more hold uncertainty at the SRAM clock pins. The layout was made in a clean clone of commit d6787b0 by
``make signoff`` and is the same, byte for byte, as the trial layout that the flow made in the working tree. Figures on
macro paths rest on the typical-only SRAM views and are estimates.

Hold buffers
------------

``make hold-report`` counts the hold buffers of a layout by the end that each serves. On run first_signoff, 4,317 of the 5,025
sat on scan links, 4,042 of them on links between flops of different clock leaves, because the chains were stitched by
location before the tree existed.

Reordering the chains on the tree took the hold buffers of the clock-tree stage from 2,709 to 1,794 (741 of them on scan
links), but the routing stage then added about 2,000 more, nearly all on links within one leaf. The sign-off's timing of such a link with its
buffer showed 14 to 18 ps of hold, and the same link without it had 10 ps and more on the global routes. The hold repair
also pads ends that meet hold narrowly unless it is told to keep nothing in hand, and that padding was the 2,000 cells. With
``-hold_missed_only`` at the tree (margin 4 ps) and on the global routes (margin 3 ps), the ECO stage mends the last 60 or so
ends under 5 ps, as before.

=============================== ================= ==================
Class                           first_signoff     second_signoff
=============================== ================= ==================
Scan links                      4,317             499
Port registers                  439               507
SRAM pins                       239               366
Crossings and synchronizers     8                 8
Other                           22                56
Total                           5,025             1,436
=============================== ================= ==================

The total is under the aim of 1,500. What is left is mostly at the port registers, which keep 28 ps of hold uncertainty in the
flow because the sign-off picks its own reference registers for the port budgets (record first_signoff), and at the SRAM
inputs, whose 50 ps hold time now has 12 ps more uncertainty on top. Of the 498 scan links that still carry a buffer, 124 join
two leaves and 374 stay within one. Ordering the flops of a leaf from the latest clock to the earliest changed almost none of
those, because the arrivals within a leaf differ by less than the 3 ps steps of the order, so the rest is the scan flop's own
small margin between its clock-to-QN and the SI hold time under 8 ps of uncertainty.

Insertion, skew and clock slew
------------------------------

The builder drove the 90 um from the clk_core pin to the OCC at the die centre with three buffers (85 ps). One BUFx24 at the
pin left 49 ps of slew at the OCC on the thin trunk wire and 46.5 ps on a 0.16 um wire, and one BUFx24 halfway left 81 ps at
the pin, which the input's BUFx2 drives. The flow now has a BUFx24 at the pin on the wide wire and a BUFx16f three quarters of
the way. Capture insertion came to 327 to 333 ps with that, set by the branches behind the packer slots' clock gates. With
the first buffer behind every clock gate raised to BUFx16f it came to 323.6 ps.

The clock report now also reads the slew at every pin of every clock tree at SS and FF in each mode (15,374 pins) against the
45 ps limit that the clock-tree stage writes into the constraints. On run first_signoff 32 pins were over it at SS, up to
75.8 ps, mostly the inputs of leaf buffers on nets that a macro feed loads with up to 75 um of wire. Macro feed buffers now
stand halfway between their leaf and the pin, and the drivers of clock nets that the estimate puts over 40 ps are sized up.
The window flops of the clk_core OCC had been padded until they were within 8 ps of the middle of the functional and capture
arrivals; the last buffer put them 22 ps late on the routed wires, which set the functional skew of clk_core at 62.7 ps. They
now stop within half a buffer of the middle.

Figures, own clock report on the final layout (SS, midway between early and late arrival):

============================ ============= =========== =============== ===========
Domain and mode              Max (ps)      Skew (ps)   Max (ps)        Skew (ps)
                             first_signoff             second_signoff
============================ ============= =========== =============== ===========
clk_core, func               310.5         49.4        289.4           41.3
clk_core, capture            341.2         49.4        323.6           41.3
clk_rx, func                 281.4         35.4        265.5           20.1
clk_rx, capture              289.1         13.4        285.6           20.2
scan_clk, shift              314.0         49.4        306.2           41.3
Clock slew at SS, worst      75.8          (32 over)   43.4            (none over)
============================ ============= =========== =============== ===========

Timing
------

Worst slack of the final layout in the flow's timer with its extracted parasitics (own clock report):

============================ ============== ===============
Check                        first_signoff  second_signoff
============================ ============== ===============
Setup at SS, func, capture   +89.5 ps       +111.3 ps
Setup at SS, shift           +888.8 ps      +937.1 ps
Hold at SS, every mode       +19.3 ps       +23.1 ps
Hold at FF, every mode       +5.5 ps        +5.1 ps
============================ ============== ===============

The sign-off (``signoff run signoff/nisqually_ptd.toml --record`` in the clean clone, 43 minutes on 8 cores) passed, and
wrote ``runs/signoff.csv``:

::

    PASS  bench        16 of 16 items passed, 436 s
    PASS  coverage     3 of 3 items passed, 460 s
    PASS  slack        63 of 63 items passed, 941 s
    PASS  ir           2 of 2 items passed, 1637 s
    PASS  gatesim      22 of 22 items passed, 1820 s
    PASS  drc          3 of 3 items passed, 2058 s
    PASS  mutants      2 of 2 items passed, 2238 s
    PASS  clocks       21 of 21 items passed, 2571 s
    figures: ... die_area_um2=35000 core_area_um2=34196 cell_area_um2=8987.8 power_mw=85.912
             setup_slack_ns=0.13191 hold_slack_ns=0.004045
    SIGNOFF PASS nisqually_ptd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================ ============== ===============
Sign-off figure              first_signoff  second_signoff
============================ ============== ===============
Setup at SS, func, capture   +100.6 ps      +131.9 ps
Setup at SS, shift           +895.5 ps      +946.8 ps
Hold at SS                   +18.2 ps       +20.1 ps
Hold at FF                   +4.3 ps        +4.0 ps
Clock skew (sign-off)        50.1 ps        62.4 ps
Mean capture arrival, SS     306.8 ps       306.6 ps
Port skew                    23.1 ps        15.4 ps
Clock slew (sign-off)        36.3 ps        29.3 ps
Power                        85.8 mW        85.9 mW
IR drop                      1.20%          1.20% (8.4 mV)
Cells placed                 55,495         51,691
Run time, synthesis to GDS   about 15 min   about 20 min in the clone, beside CI
============================ ============== ===============

Hold at FF at the SRAM inputs, in the mode constraints on the extracted layout, is 17.3 ps at the least (4.3 ps before); the
worst hold end of the block is elsewhere. The sign-off measures 62.4 ps of clock skew, over the aim of 60 ps, where the own
clock report gives 41.3 ps for every domain and mode; the sign-off's measure was 50.1 ps on run first_signoff, and the two
have not been reconciled yet.

Power, as the sign-off reports it on the workload at the typical corner, is 85.9 mW: standard cells 17.4 mW (clock tree 3.9,
sequential 7.9, combinational 5.6) and macros 68.5 mW. The macro figure is not the specification's: it adds the typical-only
fakeram views' own power tables (about 44.5 mW, which charge every clock edge whatever the enable) to the 24 mW of the
specification's figures (12 x 1.5 + 6 x 1.0 mW) that the limits give for the IR-drop analysis, so the macros are counted
twice. The record first_signoff called 68.5 mW the specification's figure, which was wrong. The IR drop is computed at the
larger figure, so it errs on the safe side.

Other own checks
----------------

scan_en reaches its 13,292 scan-flop SE pins and 145 clock-gate SE pins at most 765.7 ps after the port at SS, against a
capture-entry budget of 3,920 ps for clk_core, and 562.1 ps against 4,911 ps for clk_rx (Specification, Scan). The chain
trace, the scan shift, the OCC netlist simulations (zero delay and with the delays of the layout at SS and FF) and the
four-state reset simulation pass on the new chain order, and the OCC programming bits stay at the heads of chains 0 and 1.

The routed design has 51,691 cells (910 clock buffers, 1,436 hold buffers) plus the taps, against 55,495 on run
first_signoff. SLVT is 4.8% of the cells, and placement uses 57% of the core.

The model comparison (``make compare-views``), added since run first_signoff, passes every func and capture model and every
FF model, but misses in shift at SS: the models' min clock-to-output against scan_clk is 2.0 to 2.5 ps earlier than the
block's own timing at all 1,106 output arcs, against a tolerance of 1.1 to 1.5 ps. The cause is not found yet, and the miss
stands in ``signoff/pending``.

Added after the run: the cause was in the comparison, not in the models. It took the clock pin's earliest arrival from
the capture side of the worst setup path, which in shift ends at a lock-up latch checked on the falling edge of
scan_clk. Since commit 4a0bf9b it reads the rising edge from the launch side of register paths, and on this layout all
six models are within their bounds (shift SS worst +0.62 ps); the pending row is closed.

Known risks
-----------

``make release-figures`` reads the risks of the requirements on the final layout at SS (func constraints unless named):

==================================================== ==============================================================
Risk                                                 Figure
==================================================== ==============================================================
Last-IP loop, back-to-back updates of one core       +511.1 ps worst slack over 2,080 paths of 32 cores (lane 0;
                                                     lane 1 +571.1 ps)
Pop latency, 5 core cycles with the SRAM read        3 cycles at the worst in each of the 11 bench runs (record bench)
Capture-write bus, cap_in to stage 1                 +279.5 ps
Capture-write bus, stage 1 to stage 2                +1,007.5 ps
Capture-write bus, stage 2 to cap_out                +139.2 ps
OCC roots, clock at the multiplexer output           clk_core 93.8 ps (func), 110.8 ps (shift), 128.1 ps (capture);
                                                     clk_rx 61.6, 104.5 and 92.3 ps; latest register 323.6 ps
==================================================== ==============================================================

Placement puts 161 of the bus's 264 bits of each stage in the south half, so the long run from the north pins falls in the
input path, which keeps 279.5 ps.

