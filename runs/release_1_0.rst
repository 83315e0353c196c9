Release 1.0
===========

Run release_1_0 is the release sign-off of the frozen RTL (commit 01eee95) with the flow of commit 7e1289d. A clean
clone of commit 7e1289d was built by ``make signoff SIGNOFF_ARGS=--release``, which rebuilt synthesis, floorplan,
placement, clock trees, routing, the ECO stage and the GDS, ran every own check of the final layout and then ``signoff
run signoff/nisqually_ptd.toml -j 8 --release``. It took 56 minutes on this machine (14 for the flow and the own checks,
42 for the sign-off). Its last line was::

    SIGNOFF PASS nisqually_ptd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and make ended with exit status 0. Nothing stood in ``signoff/pending``. The routed and filled DEF is the same, byte for
byte, as that of run second_signoff (MD5 b0dff10e475e9167e5471587b712af07), since the commits after d6787b0 change only
the model comparison, CI, documents and the way the flow and the timer scripts read the libraries (the same files in the
same order, through one procedure). Figures on macro paths rest on the typical-only SRAM views and are estimates.

The record
----------

The sign-off refuses ``--record`` together with ``--release`` ("CI and releases compare figures with the record; write
it in a run of your own"), so this run cannot write ``runs/signoff.csv``. The record was written by run second_signoff
on the same layout, and this run's check ``record`` compared its 18 figures with it and passed 18 of 18. Every figure of
that file (setup 0.13191 ns, hold 0.004045 ns, power 85.9123 mW, 51,691 placed cells and the rest) is the same in this
run's report to the digits that the file keeps, so the file stands as this run would write it.

Own checks
----------

Each is a make target on the final layout, run by ``scripts/signoff.sh`` ahead of the sign-off; all passed:

=========================== =======================================================================================
Check                       Result on run release_1_0
=========================== =======================================================================================
check-final                 floorplan, scan and cell targets of the routed layout
clock-report                insertion 323.6 ps at most (capture clk_core), skew 41.3 ps at most, clock slew 43.4 ps at
                            SS and 35.2 ps at FF over 15,374 tree pins
scan-enable-report          latest scan_en 765.7 ps against 3,920.0 ps (clk_core), 562.1 ps against 4,911.1 ps (clk_rx)
scan-chains, scan-sim       32 chains of 415 and 416 traced and shifted through on the final netlist
occ-sim, occ-sim-sdf        32 windows on each OCC pass with zero delay and with the layout's delays at SS and FF; the
                            narrowest functional pulse is high for 50% of the period on both domains
reset-x-sim                 no control output unknown after reset
handoff                     1,000 signal pins, 15 files, 6 timing models, 3 SDCs
compare-views               all six models within their bounds; worst differences +0.65 ps (func and capture SS),
                            +0.62 ps (shift SS), -0.57 ps (shift FF)
hold-report                 1,436 hold buffers (scan links 499, port registers 507, SRAM pins 366)
release-figures             the known-risk figures below
=========================== =======================================================================================

Sign-off report
---------------

``build/signoff_own/signoff.log`` of the run, with two lines left out (the power check's note on activity, and the line
of figures, which the table below gives):

.. code-block:: text

    signoff 1.6d: nisqually_ptd (block, asap7); logs in build/signoff/nisqually_ptd
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 67 s
            note: the design has 45519 of the 100000 cells planned
    PASS  structure    7 of 7 items passed, 81 s
            note: latches that are listed: 1
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 103 s
    PASS  bench        16 of 16 items passed, 186 s
    PASS  crossings    8 of 8 items passed, 354 s
            note: crossings inside fakeregfile_128x64, which takes unrelated clocks, are not seen
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: static/scan_in
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 589 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  coverage     3 of 3 items passed, 626 s
    PASS  lvs          7 of 7 items passed, 645 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x64, fakeregfile_128x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  grid         7 of 7 items passed, 705 s
    PASS  placement    4 of 4 items passed, 880 s
    PASS  parasitics   3 of 3 items passed, 970 s
    PASS  electrical   19 of 19 items passed, 971 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        63 of 63 items passed, 975 s
            note: paths that touch fakeram7_128x64, fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  corners      14 of 14 items passed, 975 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  rtl          6 of 6 items passed, 1181 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  macros       15 of 15 items passed, 1346 s
    PASS  power        4 of 4 items passed, 1470 s
            note: no period was compared at scan_clk: these clocks stand still in the workload or start inside the block
            note: the power of fakeram7_128x64, fakeregfile_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      5 of 5 items passed, 1576 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  gatesim      22 of 22 items passed, 1595 s
    PASS  ir           2 of 2 items passed, 1707 s
            note: static, with ideal supplies: VDD over its 9 pin shapes on M8; VSS over its 9 pin shapes on M8
    PASS  drc          3 of 3 items passed, 2017 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x64, fakeregfile_128x64
            note: the deck ran on 73 of the die's 361 windows; --seed draws others
            note: 45401 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2223 s
            note: all: set aside by rule, without proof, and redrawn: 3, 26. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 27 (all): rtl/ptd_lane.v:388: u_lane0.continue_end[1] stuck at 1 in 'end else if (header[0] & ~one_byte[0] & ~three_byte_first & ~four_byte_first) begin', in the logic of u_lane0.next_type (Yosys's $mux, pin A, bit 1 of 3)
            note: survivor 100 (control): rtl/ptd_formatter.v:320: bit 26 of 'sum[32] ? {32{1'b1}} : sum[31:0]' stuck at 0 in 'if (return_drop) begin', in the logic of u_formatter.drop_count (Yosys's $mux, pin B, bit 26 of 32)
            note: survivor 103 (control): rtl/ptd_formatter.v:402: u_formatter.out_count[1] stuck at 0 in '~out_count[1]', in the logic of u_formatter.write_defer
    PASS  clocks       21 of 21 items passed, 2530 s
    PASS  exceptions   3 of 3 items passed, 2530 s
    PASS  constrained  26 of 26 items passed, 2530 s
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_rx_n
    PASS  sdc          31 of 31 items passed, 2532 s
            note: the design's flow.sdc names constraints/nisqually_ptd.sdc, which the main [[mode]] does not list
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
            note: the design's goal.claimed (5.0) is not judged; this run gives 5
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nisqually_ptd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

========================================= ======================================================================
Figure                                    Run release_1_0
========================================= ======================================================================
Setup at SS (func, capture)               +131.9 ps
Setup at SS (shift)                       +946.8 ps
Hold                                      +4.0 ps at FF, +20.1 ps at SS (shift), +22.4 ps at SS (func, capture)
Mean clock arrival, sign-off (SS)         clk_core 272.3 ps (func), 306.6 ps (capture); clk_rx 246.9 and 277.5 ps;
                                          scan_clk 288.0 ps
Clock skew, sign-off's measure            62.4 ps (shift SS, set by the scan lock-up latch at its falling edge;
                                          design review, Later cases)
Port skew                                 15.4 ps at most
Placed cells                              51,691 (logic cells 45,519), SLVT 4.8%
Utilization                               57.3% routed
Wire length                               568,835 um, 677,305 vias; router and DRC violations 0
Power, typical corner, workload           85.9 mW: standard cells 17.4 (clock tree 3.9, sequential 7.9,
                                          combinational 5.6), macros 68.5 (fakeram Liberty power and the
                                          specification's 24 mW together; run second_signoff explains the split)
Static IR drop                            8.4 mV, 1.20%
Coverage                                  99.88% of lines, 99.50% of branches
Mutants                                   96.7% killed, control 90.0%
========================================= ======================================================================

Known risks and exit criteria
-----------------------------

``make release-figures`` on the final layout at SS (func constraints unless named), and the bench of the sign-off:

==================================================== ==============================================================
Risk (requirements)                                  Figure, run release_1_0
==================================================== ==============================================================
Last-IP loop, back-to-back updates of one core       +511.1 ps worst slack over 2,080 paths of 32 cores (lane 0;
                                                     lane 1 +571.1 ps)
Pop latency, 5 core cycles with the SRAM read        3 cycles at the worst in each of the 11 bench runs of the
                                                     sign-off, 5,384 pops in all
Capture-write bus, cap_in to stage 1                 +279.5 ps
Capture-write bus, stage 1 to stage 2                +1,007.5 ps
Capture-write bus, stage 2 to cap_out                +139.2 ps
OCC roots, clock at the multiplexer output           clk_core 93.8 ps (func), 110.8 ps (shift), 128.1 ps (capture);
                                                     clk_rx 61.6, 104.5 and 92.3 ps; latest register 323.6 ps
==================================================== ==============================================================

Exit criterion 1: setup at SS and hold at SS and FF are met in func, shift and capture, and every cross-domain exception
has its written reason in the Specification (Clocks, Cross-domain exceptions). Exit criterion 2: the OCC simulation
passes, with zero delay and with the layout's delays. Exit criterion 3: ``make handoff`` builds and checks GDS, LEF, a
timing model for each mode at SS and FF, the netlist, the SPEF, an SDC for each mode, the pin order and the OCC
programming table from a clean checkout, and ``make compare-views`` holds each model to the block.

Open after the release
----------------------

- Hold at FF has 4.0 ps to spare on top of the 8 ps hold uncertainty. A top that times the block flat may read a few ps
  less.
- The timing models' clock-to-output arcs leave out the 5% OCV derate, which the hand-off SDCs carry and the top must
  apply, and the models keep no exception on an inner point (integration notes).
- The SRAMs have typical views only and no layout in the kit: macro paths, power and IR drop are estimates, and the
  macros are black boxes in DRC and LVS. DRC ran on 73 of the die's 361 windows, as the sign-off draws them.
- Capture insertion of clk_core is 323.6 ps, 26.4 ps under the 350 ps limit.
- Three mutants survive within the bars (record bench).

