Release 1.1
===========

Release 1.1 adds spare cells and decap fill to the layout of release 1.0, so that a later functional fix can be made in
metal only (Specification, Spare cells, Fill and Changes after tape-out). The RTL is the frozen one of commit 01eee95.

Run release_1_1 is the release sign-off of commit 3fc37ad. A clean clone of that commit was built by ``make signoff
SIGNOFF_ARGS=--release``, which rebuilt synthesis, floorplan, placement with the spare clusters, clock trees, routing
with the fill, the ECO stage and the GDS, ran every own check of the final layout and then ``signoff run
signoff/nisqually_ptd.toml -j 8 --release``. It took 68 minutes on this machine, about 16 for the flow and the own
checks and 52 for the sign-off, which shared the cores with further DRC draws and a CI run (run release_1_0 took 56
minutes alone). Its last line was::

    SIGNOFF PASS nisqually_ptd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and make ended with exit status 0. The check record compared 18 figures with ``runs/signoff.csv`` and passed 18 of 18,
and nothing stood in ``signoff/pending``. The routed and filled DEF is the same, byte for byte, as that of run
record_1_1 (MD5 f12feffe6ac77923d4e72e05673b3b18), which ran the sign-off with ``--record`` on the working tree's
build, whose flow files were those of commit 3fc37ad, and wrote ``runs/signoff.csv`` (SIGNOFF PASS, 28 checks passed,
every figure but the bench's run time the same as this run's). Figures on macro paths rest on the typical-only SRAM
views and are estimates.

What changed
------------

- Spare cells. 70 clusters of 13 cells stand on a 6 by 6 grid over the core, with four clusters in each of the twelve
  grid cells where the logic is dense (two grid points lie inside the return-stack rows and have none). They are fixed
  after global placement, so that global placement is that of release 1.0, and before the chains and the clock tree,
  which take the 70 spare flops (64 on clk_core, 6 on clk_rx). Run spares_first fixed them before global placement, and
  its clock trees broke the slew and insertion limits.
- Fill. Decap cells go wherever one fits and plain fillers elsewhere, in the threshold voltage of the cell to their left,
  before detailed routing in the routing and the ECO stages.
- ECO stage. A new delay cell whose loads span more than 20 um gets a BUFx4f behind it. One had put 384 ps of slew on
  both register files' read address pin raddr_in[3], which the sign-off's electrical check refused on the first record
  run; 34 delay cells got such a buffer on this layout. The nets of cells that the hold repair resized are now routed
  again as well.
- Own checks. ``make check-spares`` holds every spare to the plan that placement wrote (shown failing by ``make
  check-spares-test``), and the hand-off set gains ``spare_cells.csv``.

Before and after
----------------

Sign-off figures are those of the report (runs release_1_0 and release_1_1), the others those of the own checks on the
same layouts.

=========================================== ======================== ========================
Figure                                      Release 1.0              Release 1.1
=========================================== ======================== ========================
Placed cells (sign-off), fill and taps out  51,691                   52,592
Spare cells                                 none                     910: 70 each of INVx2, BUFx4,
                                                                     NAND2x1, NOR2x1, AND2x2, OR2x2,
                                                                     XOR2x1, AOI21x1, OAI21x1, ICGx1,
                                                                     SDFHx1, TIELOx1, TIEHIx1
Spare cell area                             none                     114.3 um2
Decap cells                                 none                     52,507 cells, 12,609.9 um2
                                                                     (36.9% of the core)
Plain fillers                               all of the fill          26,966 cells, 563.9 um2
Utilization at the floorplan (logic)        51.9%                    51.9%
Utilization routed, sign-off                57.3%                    57.6% (57.3% without the spares,
                                                                     94.5% with the decaps)
Standard-cell area, sign-off                8,987.8 um2              9,117.6 um2
Setup at SS, func and capture               +131.9 ps                +98.5 ps
Setup at SS, shift                          +946.8 ps                +906.1 ps
Setup at FF, func / capture / shift         +337.7 / +337.3 /        +331.3 / +330.7 /
                                            +1,084.8 ps              +1,075.9 ps
Hold at SS, func and capture / shift        +22.4 / +20.1 ps         +20.4 / +18.2 ps
Hold at FF, every mode                      +4.0 ps                  +4.8 ps
Insertion, clk_core func / shift / capture  289.4 / 306.2 /          296.8 / 315.1 /
(own clock report, SS; shift is scan_clk)   323.6 ps                 331.1 ps
Insertion, clk_rx func / capture            265.5 / 285.6 ps         271.4 / 289.1 ps
Skew, clk_core or scan_clk, every mode      41.3 ps                  49.6 ps
Skew, clk_rx func / capture                 20.1 / 20.2 ps           25.2 / 17.7 ps
Skew, sign-off's measure                    62.4 ps                  64.7 ps
Clock-path slew, SS / FF                    43.4 / 35.2 ps           44.2 / 35.0 ps
Port skew, sign-off                         15.4 ps                  20.3 ps
SLVT share                                  4.8%                     4.9%
Chains                                      32 of 415 and 416        32 of 417 and 418
Hold buffers (hold report)                  1,436                    1,454
Power, typical corner, workload             85.91 mW                 86.09 mW
Static IR drop                              1.20% (8.40 mV)          1.20% (8.41 mV)
Wire length, vias                           568,835 um, 677,305      569,799 um, 678,484
Router and DRC violations                   0                        0
Release run time                            56 min                   68 min (shared cores)
=========================================== ======================== ========================

The decaps have no Liberty view in the kit, so the power figure leaves out their leakage. The spare gates have no
switching inputs, so the power that they add is their leakage and the clock pins of the 70 spare flops (the clock
tree's power rose from 3.87 to 3.95 mW, the sequential power from 7.90 to 7.97 mW).

Setup at SS fell by 33 ps, and the worst path is now inside lane 0's parse logic (u_lane0.p_bytes[61] to
u_lane0.e_last_bits[12]). Global placement is the same as in release 1.0, so the change comes from legalization around
the clusters, the clock tree with the spare flops and the routes through the fill. Hold at FF, the
tightest figure of release 1.0, rose by 0.7 ps. Capture insertion rose by 7.5 ps to 331.1 ps, 1.1 ps over the 330 ps aim
and 18.9 ps under the 350 ps limit, with the latest register in lane 0 (u_lane0.core[0].last_ip[62]). Skew rose by 8.3 ps
to 49.6 ps, under the 60 ps aim.

Own checks
----------

Each is a make target on the final layout, run by ``scripts/signoff.sh`` ahead of the sign-off:

=========================== =======================================================================================
Check                       Result on run release_1_1
=========================== =======================================================================================
check-final                 floorplan, scan and cell targets of the routed layout: 51.9% at the floorplan, chains of
                            417 and 418, SLVT 4.9%
check-spares                70 clusters on 72 grid points (2 inside macros), 910 cells each where the plan put it,
                            fixed, inputs on the cluster's tie net, outputs open; spares 114.3 um2, decaps 12,609.9 um2
clock-report                insertion 331.1 ps at most (capture clk_core), skew 49.6 ps at most, clock slew 44.2 ps at
                            SS and 35.0 ps at FF over 15,524 tree pins
scan-enable-report          latest scan_en 733.7 ps against 3,916.6 ps (clk_core), 548.8 ps against 4,898.4 ps (clk_rx)
scan-chains, scan-sim       32 chains of 417 and 418 traced and shifted through on the final netlist
occ-sim, occ-sim-sdf        32 windows on each OCC pass with zero delay and with the layout's delays at SS and FF; the
                            narrowest functional pulse is high for 50% of the period on both domains
reset-x-sim                 no control output unknown after reset
handoff                     1,000 signal pins, 16 files (the spare-cell list new), 6 timing models, 3 SDCs
compare-views               all six models within their bounds; 0 faults
hold-report                 1,454 hold buffers (scan links 491, port registers 495, SRAM pins 419)
release-figures             the known-risk figures below
=========================== =======================================================================================

Known risks
-----------

``make release-figures`` on the final layout at SS (func constraints unless named):

==================================================== ==============================================================
Risk (requirements)                                  Figure, run release_1_1
==================================================== ==============================================================
Last-IP loop, back-to-back updates of one core       +535.8 ps worst slack over 2,080 paths of 32 cores (lane 0;
                                                     lane 1 +541.3 ps)
Capture-write bus, cap_in to stage 1                 +301.1 ps
Capture-write bus, stage 1 to stage 2                +1,011.8 ps
Capture-write bus, stage 2 to cap_out                +115.5 ps
OCC roots, clock at the multiplexer output           clk_core 93.2 ps (func), 111.6 ps (shift), 127.6 ps (capture);
                                                     clk_rx 61.5, 106.9 and 92.6 ps; latest register 331.1 ps
==================================================== ==============================================================

Sign-off report
---------------

``build/signoff_own/signoff.log`` of the run, with two lines left out (the power check's note on activity, and the line
of figures, which the table above gives):

.. code-block:: text

    signoff 1.6d: nisqually_ptd (block, asap7); logs in build/signoff/nisqually_ptd
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 55 s
    PASS  size         2 of 2 items passed, 70 s
            note: the design has 45519 of the 100000 cells planned
    PASS  grid         7 of 7 items passed, 81 s
    PASS  structure    7 of 7 items passed, 82 s
            note: latches that are listed: 1
    PASS  design       14 of 14 items passed, 84 s
    PASS  lvs          7 of 7 items passed, 344 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x64, fakeregfile_128x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  equiv        6 of 6 items passed, 401 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  crossings    8 of 8 items passed, 809 s
            note: crossings inside fakeregfile_128x64, which takes unrelated clocks, are not seen
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: static/scan_in
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  electrical   19 of 19 items passed, 931 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 934 s
    PASS  slack        63 of 63 items passed, 940 s
            note: paths that touch fakeram7_128x64, fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  corners      14 of 14 items passed, 940 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  bench        16 of 16 items passed, 1015 s
    PASS  coverage     3 of 3 items passed, 1072 s
    PASS  rtl          6 of 6 items passed, 1377 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  macros       15 of 15 items passed, 1421 s
    PASS  routing      5 of 5 items passed, 1697 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  gatesim      22 of 22 items passed, 1903 s
    PASS  drc          3 of 3 items passed, 2150 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x64, fakeregfile_128x64
            note: the deck ran on 73 of the die's 361 windows; --seed draws others
            note: 44589 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  power        4 of 4 items passed, 2203 s
            note: no period was compared at scan_clk: these clocks stand still in the workload or start inside the block
            note: the power of fakeram7_128x64, fakeregfile_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 2368 s
            note: static, with ideal supplies: VDD over its 9 pin shapes on M8; VSS over its 9 pin shapes on M8
    PASS  mutants      2 of 2 items passed, 2448 s
            note: all: set aside by rule, without proof, and redrawn: 3, 26. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 27 (all): rtl/ptd_lane.v:388: u_lane0.continue_end[1] stuck at 1 in 'end else if (header[0] & ~one_byte[0] & ~three_byte_first & ~four_byte_first) begin', in the logic of u_lane0.next_type (Yosys's $mux, pin A, bit 1 of 3)
            note: survivor 100 (control): rtl/ptd_formatter.v:320: bit 26 of 'sum[32] ? {32{1'b1}} : sum[31:0]' stuck at 0 in 'if (return_drop) begin', in the logic of u_formatter.drop_count (Yosys's $mux, pin B, bit 26 of 32)
            note: survivor 103 (control): rtl/ptd_formatter.v:402: u_formatter.out_count[1] stuck at 0 in '~out_count[1]', in the logic of u_formatter.write_defer
    PASS  exceptions   3 of 3 items passed, 3190 s
    PASS  clocks       21 of 21 items passed, 3192 s
    PASS  constrained  26 of 26 items passed, 3192 s
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_rx_n
    PASS  sdc          31 of 31 items passed, 3195 s
            note: the design's flow.sdc names constraints/nisqually_ptd.sdc, which the main [[mode]] does not list
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
            note: the design's goal.claimed (5.0) is not judged; this run gives 5
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nisqually_ptd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

DRC over the die
----------------

On the layout of release 1.1, ``make drc-seeds`` ran seeds 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, a few at a time with 3 or 4 cores
each, beside the release run. Every draw passed:

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Violations
     - Markers of the stock rules, not judged
     - Windows new to the union
     - Windows covered
   * - release run (no seed)
     - pass
     - 0
     - 44,589
     - 73
     - 73
   * - 1
     - pass
     - 0
     - 43,352
     - 45
     - 118
   * - 2
     - pass
     - 0
     - 45,350
     - 35
     - 153
   * - 3
     - pass
     - 0
     - 45,927
     - 20
     - 173
   * - 4
     - pass
     - 0
     - 45,182
     - 17
     - 190
   * - 5
     - pass
     - 0
     - 46,514
     - 13
     - 203
   * - 6
     - pass
     - 0
     - 44,314
     - 12
     - 215
   * - 7
     - pass
     - 0
     - 46,291
     - 6
     - 221
   * - 8
     - pass
     - 0
     - 45,660
     - 5
     - 226
   * - 9
     - pass
     - 0
     - 47,279
     - 4
     - 230
   * - 10
     - pass
     - 0
     - 46,022
     - 3
     - 233

The draws cover 233 of the 361 windows. Of the 128 windows that no draw reached, 74 are at least half under SRAM
macros, against 38 of the 233 drawn (the listing's --macros count). The die is therefore not covered, as on release
1.0 (``runs/drc_seeds.rst``, 234 windows with ten seeds).

Open after the release
----------------------

- Hold at FF has 4.8 ps to spare on top of the 8 ps hold uncertainty. A top that times the block flat may read a few ps
  less.
- Capture insertion of clk_core is 331.1 ps, 1.1 ps over the 330 ps aim and 18.9 ps under the 350 ps limit.
- The timing models' clock-to-output arcs leave out the 5% OCV derate, which the hand-off SDCs carry and the top must
  apply, and the models keep no exception on an inner point (integration notes).
- The SRAMs have typical views only and no layout in the kit: macro paths, power and IR drop are estimates, and the
  macros are black boxes in DRC and LVS. The decaps have no Liberty view, so their leakage is not in the power.
- DRC does not cover the whole die (above).
- No sign-off check names the spare cells. ``make check-spares`` holds them to their plan, and a later fix will need a
  sign-off configuration with a frozen table of its own.
- Three mutants survive within the bars (record bench).
