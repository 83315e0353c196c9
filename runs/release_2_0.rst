Release 2.0: the 1 GHz grade
============================

Release 2.0 is a grade of Nisqually-PTD for a chip that runs clk_core at 1 GHz. It is a drop-in part for release 1.2:
the same outline, ports, pin shapes, pin order and hand-off set, with release 1.2's function (ignored configuration
writes counted in discarded_words) in the base layers. clk_rx (625 MHz) and scan_clk (100 MHz) keep their rates. The
release run is release_2_0: a clean checkout of commit b930716 built all three layouts with make, and
``make signoff SIGNOFF_SETS=1ghz SIGNOFF_ARGS=--release`` ran every own check of the grade's layout and ``signoff run
signoff/nisqually_ptd_1ghz.toml --release``. The record ``runs/signoff.csv`` holds the grade's rows, written by run
record_2_0 (``signoff run signoff/nisqually_ptd_1ghz.toml --record``) on the same layout.

.. image:: layout_release_2_0.png

The picture shows the grade's routed layout with the fill and taps left out, the spare clusters in orange and the two
stages of the capture-write bus in green at the north and south ends of the corridor.

Changes and the reports that called for them
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Called for by
   * - Constraints of the grade's own (``constraints/1ghz``): clk_core at 1,000 ps, core-period bounds at 1,000 ps, the
       Gray pointers' bound at 800 ps
     - The plan's grade section and review finding 16
   * - Die and core fixed at release 1.2's, pins set from a table of release 1.2's final layout
     - Finding 13, and run grade_first, whose pin placer moved 422 pins and changed the order of 369
   * - Bus stages held to the corridor's ends by two placement regions
     - Lever 1 of the plan and finding 15
   * - Clock gates and buffers over 37 ps on the estimate raised a size; SRAM feeds raised past 25 um and given a
       repeater past 40 um
     - The own clock report of runs grade_second (a parse gate at 47.8 ps), grade_fourth (a return-stack clock pin at
       46.1 ps) and grade_sixth (a slot-gate buffer at 45.3 ps), against the 45 ps limit
   * - Setup repaired once more on the global routes
     - Run grade_seventh: the packer's completion into ``u_formatter.out_data0[21]`` read -89.6 ps at global route
       and stopped the route stage at its floor
   * - RTL: the elastic buffer holds its reset acknowledge four clk_core cycles instead of two (``grade_1ghz/rtl.patch``)
     - The grade's bench at 1.0 ns, reset seed 3: ``BENCH FAIL reset kind 1 offset 1.55: port word 3470 taken at clk_rx
       edge 5 after the release``; no path report called for an RTL change
   * - Bench runs: returns seed 5 and reset seed 3 in place of returns seed 12 and reset seed 4
     - The mutant run at 1.0 ns (a lane 1 update_step mutant survived seed 12) and the reset fault above

The search is recorded in ``runs/grade_1ghz_search.rst``. Levers 2 and 3 (SLVT by slack and sizing) are the flow's own
repair; lever 4 (RTL retiming) was not needed, since the worst paths kept +29 to +40 ps at sign-off.

Worst paths at SS
-----------------

Sign-off timing of the extracted layout, one session a mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Worst setup path
     - Hold at FF
     - Worst hold path
   * - func
     - +29.6 ps
     - ``u_lane1.e_long_valid`` to ``u_lane1.open_bits[8]`` (the lane's parse, 38 cells)
     - +4.6 ps
     - ``u_lane1.buffer_entry1[69]`` to ``u_dispatch.core[31].pending_value[1]``
   * - capture
     - +29.6 ps
     - the same
     - +4.6 ps
     - the same
   * - shift
     - +697.8 ps
     - ``u_occ_core.window_sync.stage2`` to ``u_occ_core.window_enable``
     - +4.6 ps
     - the same

The path at the top of the list, from the sign-off's setup report (func, SS)::

    0.2815 ^ u_lane1.e_long_valid$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
    0.3625 v u_lane1.e_long_valid$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
    0.4661 ^ _061944_/Y (OA21x2_ASAP7_75t_SL)       fanout 32
    0.6721 ^ _062011_/CON (FAx1_ASAP7_75t_L)
    0.8733 v _062087_/Y (AND2x4_ASAP7_75t_SL)       fanout 22
    1.1798 v u_lane1.open_bits[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                        0.0296   slack (MET)

Port paths
----------

``make release-figures``, func mode, one path per endpoint, setup at SS and hold at FF, each corner in a session of its
own, in ps. Release 1.2's come from the same script on its final layout.

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
     - Setup at SS
     - Hold at FF
     - Release 1.2 setup
     - Release 1.2 hold
   * - rx_* inputs
     - 71
     - +663.2
     - +31.6
     - +606.5
     - +55.7
   * - rec_valid, rec_data outputs
     - 257
     - +178.8
     - +33.5
     - +375.2
     - +26.2
   * - rec_ready to registers
     - 3
     - +97.0
     - +20.5
     - +289.2
     - +36.7
   * - rec_ready to the output clock gates (gating check, ICG setup)
     - 3
     - +83.3
     - +56.1
     - +217.6
     - +88.0
   * - mark_* inputs
     - 72
     - +79.9
     - +39.3
     - +265.2
     - +33.1
   * - cap_in_* inputs
     - 264
     - +101.6
     - +32.6
     - +299.9
     - +38.4
   * - cap_out_* outputs
     - 264
     - +28.5
     - +31.0
     - +114.6
     - +23.5

The worst setup paths of the grade: rx_data[57] into u_rx_ingest.port_data[57], u_formatter.out_valid[0] to rec_valid,
rec_ready into u_formatter.out_valid[2] and to u_formatter.u_out_gate2.u_cell/ENA, mark_addr[8] into
u_mark_in.port_addr[8], cap_in_data[111] into stage 1 and stage 2's bit 49 to cap_out_data[49]. Each clk_core group
lost about 185 to 200 ps of setup slack, against the 250 ps that the faster clock takes, except cap_out, which lost 86 ps
because stage 2 now stands beside its pins.

Known risks at 1 GHz
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (800 MHz)
     - Release 2.0 (1 GHz)
   * - Last-IP loop, back-to-back updates of one core (setup at SS)
     - +535.8 ps
     - +398.3 ps (lane 0), +479.9 ps (lane 1)
   * - Pop mark to return record (bench, every run)
     - 3 cycles worst, 5 allowed
     - 3 cycles worst, 5 allowed
   * - cap_in to stage 1
     - +299.9 ps
     - +101.6 ps
   * - Stage 1 to stage 2
     - +1,011.7 ps
     - +473.2 ps
   * - Stage 2 to cap_out
     - +114.6 ps
     - +28.5 ps
   * - Stage flops in the north half (stage 1, stage 2)
     - 103, 103 of 264
     - 264, 0 of 264
   * - clk_core OCC root, latest sink (capture, midway)
     - 127.6 ps, 331.1 ps
     - 119.2 ps, 322.4 ps
   * - clk_rx OCC root, latest sink (capture, midway)
     - 92.6 ps, 279.8 ps
     - 105.3 ps, 297.5 ps
   * - Narrowest clk_core pulse in the OCC simulation with the layout's delays
     - above 45% of 1.25 ns
     - 0.505 ns at SS, 0.501 ns at FF (450 ps allowed)

Against release 1.2
-------------------

Release 1.2's figures come from run release_1_2, the grade's from run release_2_0. Sign-off figures are the sign-off
command's; the clock tree, hold buffers and leakage by threshold voltage are the own reports.

============================================ ======================= =======================
Figure                                       Release 1.2 (800 MHz)   Release 2.0 (1 GHz)
============================================ ======================= =======================
clk_core period                              1.25 ns                 1.0 ns
Setup at SS, func and capture                +98.5 ps                +29.6 ps
Setup at SS, shift                           +906.0 ps               +697.8 ps
Setup at TT / FF, func                       +265.1 / +331.3 ps      +127.2 / +168.0 ps
Hold at FF, every mode                       +4.8 ps                 +4.6 ps
Hold at SS, func / shift                     +20.4 / +18.2 ps        +18.3 / +17.0 ps
Insertion, own report (capture clk_core)     331.1 ps                322.4 ps
Skew, own report / sign-off                  49.6 / 64.7 ps          40.8 / 56.3 ps
Clock-path slew at SS / FF, own report       44.2 / 35.0 ps          41.4 / 35.8 ps
Port skew (sign-off)                         20.3 ps                 19.9 ps
Mean clk_core arrival, func SS / FF          265.9 / 174.4 ps        265.0 / 172.1 ps
Synthesized cells, area                      45,682, 7,329 um2       45,754, 7,367 um2
Starting utilization                         51.9%                   52.1%
Placed cells (with spares and hold buffers)  52,592                  53,676
Registers                                    13,306                  13,307
SLVT share                                   4.9% (2,553)            5.1% (2,723)
SLVT leakage at TT, share of the cells'      64.3% of 0.125 mW       62.6% of 0.125 mW
Hold buffers (scan, ports, SRAM, other)      1,454 (491, 495, 419,   1,645 (302, 905, 394,
                                             49)                     44)
Cell area, routed utilization                9,117.6 um2, 57.6%      9,235.2 um2, 58.0%
Wire length                                  569,970 um              557,215 um
Vias                                         678,540                 678,030
Power, workload                              86.07 mW                104.55 mW
  clock tree                                 3.95 mW                 4.80 mW
  sequential                                 7.96 mW                 9.27 mW
  combinational                              5.64 mW                 6.26 mW
  macros                                     68.52 mW                84.21 mW
  leakage                                    2.43 mW                 2.43 mW
Static IR drop                               1.20% (8.4 mV)          1.40% (9.8 mV)
Router and sign-off DRC                      0, 0                    0, 0
Port throughput, dropped words               5.000 GB/s, 0           5.000 GB/s, 0
Coverage, lines and branches                 99.88%, 99.50%          99.88%, 99.50%
Mutants caught (all, control)                93.3%, 90%              93.3%, 90%
Scan chains                                  32 of 417 and 418       32 of 417 and 418
Layouts from a clean checkout                10.5 min (two)          5.9 min (all three)
Release sign-off                             125 min (two)           61 min (grade alone)
============================================ ======================= =======================

The power rises by 21%, about what the faster clock gives, and most of it is the macros, whose power the sign-off takes
from the workload at the signed-off period. The spares and the bus stages keep their places, so the wire shrank with the
stages at the corridor's ends. Hold buffers at the port registers almost doubled, most of them on cap_in, whose first
stage now sits within 16 um of its pins, while scan links needed fewer.

The sign-off's leakage figure is mostly the macros'; the cells' own leakage by threshold voltage is ``make
leakage-by-vt``, from the kit's Liberty at TT with every state equally likely, an estimate. SLVT cells are 5.1% of the
cells and give 62.6% of their leakage.

Function
--------

The grade's bench is the locked bench and model with the release 1.2 patch, 12 runs at ``+period_ns=1.0``: workload 1,
overload 8, returns 2 and 5, queues 3, reset 5 (random start) and 3, decode 6 and 16, occ 7, carry 9 and ignored 21.
Every run passes, the workload gives ``FIGURE port_gbps 5.000`` and ``FIGURE dropped_words 0``, and every run reports
``pop latency: worst 3 cycles``. The mutants left four survivors: lane 0's slot placement (``offset[14:12] + 3'd1``,
``make slot-mutant-proof``) and lane 0's continue_end[1] (``make grade-mutant-proof``), both proved equal to the RTL,
and drop_count bit 26 and write_defer, which the locked bench cannot reach (``tb/pending``). ``make saturation-proof``
proves that discarded_words saturates under trace discards and ignored writes and counts by exactly one otherwise, and
its control copy without the saturation test fails.

Sign-off report
---------------

Status lines of the sign-off command in run release_2_0 (``build/signoff/nisqually_ptd_1ghz``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 56 s
    PASS  grid         7 of 7 items passed, 80 s
    PASS  size         2 of 2 items passed, 81 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  design       14 of 14 items passed, 159 s
    PASS  frozen       4 of 4 items passed, 258 s
    PASS  lvs          7 of 7 items passed, 412 s
    PASS  equiv        6 of 6 items passed, 469 s
    PASS  parasitics   3 of 3 items passed, 669 s
    PASS  electrical   19 of 19 items passed, 669 s
    PASS  slack        63 of 63 items passed, 676 s
    PASS  corners      14 of 14 items passed, 676 s
    PASS  crossings    8 of 8 items passed, 690 s
    PASS  bench        17 of 17 items passed, 834 s
    PASS  macros       15 of 15 items passed, 1104 s
    PASS  coverage     3 of 3 items passed, 1108 s
    PASS  rtl          6 of 6 items passed, 1115 s
    PASS  power        4 of 4 items passed, 1318 s
    PASS  routing      5 of 5 items passed, 1351 s
    PASS  gatesim      24 of 24 items passed, 1646 s
    PASS  ir           2 of 2 items passed, 1649 s
    PASS  drc          3 of 3 items passed, 1870 s
    PASS  mutants      2 of 2 items passed, 2069 s
    PASS  clocks       21 of 21 items passed, 2343 s
    PASS  constrained  26 of 26 items passed, 2343 s
    PASS  exceptions   3 of 3 items passed, 2343 s
    PASS  sdc          31 of 31 items passed, 2344 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nisqually_ptd_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures of report.json are the same as run record_2_0's but for the bench's own run time. The release run built
the three layouts in 5.9 minutes (routed DEF MD5 f12feffe6ac77923d4e72e05673b3b18, ebf63a2e149023f8d782f7de7f8f923f and
b0dbb13528e7c31fa199f9e774578b4d for releases 1.1, 1.2 and 2.0), and ``make signoff SIGNOFF_SETS=1ghz
SIGNOFF_ARGS=--release`` took 55 minutes and ended with exit 0.

Own checks
----------

``make signoff`` ran these own checks of the grade's layout in run release_2_0, each a make target, before the sign-off::

    PASS  check-final
    PASS  check-spares
    PASS  clock-report
    PASS  scan-enable-report
    PASS  scan-chains
    PASS  scan-sim
    PASS  occ-sim
    PASS  occ-sim-sdf
    PASS  reset-x-sim
    PASS  handoff
    PASS  compare-views
    PASS  hold-report
    PASS  release-figures
    PASS  grade-pins-check
    PASS  saturation-proof
    PASS  slot-mutant-proof
    PASS  grade-bench-reset
    PASS  grade-bench-release-1-2
    PASS  leakage-by-vt
    PASS  leakage-by-vt-test
    PASS  grade-mutant-proof
    PASS  grade-lef-compare
    PASS  grade-lef-compare-test

What was not checked
--------------------

DRC covers the windows that the sign-off draws (73 of 361), not the whole die; the further seeds of releases 1.0 to 1.2
were not run on the grade. The SRAM views are typical only, so every macro path is an estimate with a 10% derate. The
bench cannot offer more than the port's 5 GB/s, so the lanes' 8 GB/s of parse capacity at 1 GHz is not measured. The
slot-mutant proof models the lane's clock gates as enables, holds scan_enable low and models the read port as the
dispatcher drives it.
