Release 2.1: power recovery at 1 GHz
====================================

Release 2.1 is the 1 GHz grade of release 2.0 with a clock gate in front of each of its 20 SRAM clock pins, so that a
macro sees a clock edge only when its port is accessed. It is a drop-in part for release 2.0: the same outline, ports,
pin shapes, pin order and hand-off set, release 2.0's function, and every target of the requirements at 1 GHz. On the
locked workload it draws 64.24 mW against release 2.0's 104.55 mW, under the 80 mW that the probe's fanless enclosure
allows. The release run is release_2_1: a clean checkout of commit d47ab6a built all four layouts with make, was
fast-forwarded to commit 3272d84, which adds only the record rows, and ``make signoff SIGNOFF_SETS=1ghz_lp
SIGNOFF_ARGS=--release`` ran every own check of the release's layout and ``signoff run
signoff/nisqually_ptd_1ghz_lp.toml --release``. The record ``runs/signoff.csv`` holds the release's rows, written by run
record_2_1 (``signoff run signoff/nisqually_ptd_1ghz_lp.toml --record``) on the same layout (DEF MD5
2fbb7cf33dc7068150ffe008b5b3d01c).

.. image:: layout_release_2_1.png

The picture shows the routed layout with the fill and taps left out, the spare clusters in orange and, in green, the
macro gates with the feed wires from each gate's feed buffer to its macro's clock pin.

Changes and the reports that called for them
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Called for by
   * - RTL: a ``ptd_clock_gate`` in each SRAM wrapper, enabled by the port's own access enable (ce_in, wen_in, ren_in),
       test enable on scan_en (``grade_1ghz_lp/rtl.patch``)
     - The power report on release 2.0 (``make power-report``, run record_2_0's folder): 51.8 mW of macro clock-pin
       energy at an edge share of 1.000 on every pin, against enables high 1.8 to 2.2% (return stacks), 31% (banks),
       8.4% (output buffer) and 62%/99% (register files' read and write)
   * - Each gate one level up the tree from its feed tap, driving the kept feed buffer, sized ICGx2 to ICGx5, held
       against later resizing
     - Review finding 17
   * - -130 ps latency on the gates' clock pins for placement
     - Review finding 17; every enable then met setup at placement, the worst by +105.9 ps, so lever 3 was not used
   * - The gates' output nets marked as clock nets
     - Run lp_first: the route stage's design repair put signal buffers on two of them, and the output buffer's macro
       pins became the latest sinks at 330 to 334 ps
   * - Three ECO stages that mend clock-path slew on the extracted wires
     - Run lp_first's own clock report: nine leaf-buffer inputs in the formatter's gated branches at 45 to 56 ps,
       behind BUFx16f and BUFx24 drivers; the search is in ``runs/release_2_1_search.rst``

Levers 3 (an earlier enable decode) and 4 (register gating) were not needed: every enable met setup, and the power came
to 64.24 mW with the macros gated alone.

Power
-----

``make power-report`` on run release_2_1's power folder, against the same report on release 2.0 (run record_2_0's
folder) and the sign-off's figure for release 1.2 (run release_1_2, 800 MHz), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2
     - Release 2.0
     - Release 2.1
     - Macro clock-pin edge share on the workload (release 2.1)
   * - Return stacks, 8 x 256x64
     - not split
     - 37.57
     - 16.49
     - 1.76 to 2.17% each
   * - Reassembly banks, 4 x 128x64
     - not split
     - 16.34
     - 8.91
     - 30.94 to 31.09%
   * - Output buffer, 4 x 256x64
     - not split
     - 18.78
     - 8.93
     - 8.41%
   * - Elastic buffer register files, 2 x 128x64
     - not split
     - 11.53
     - 9.46
     - read 62.04%, write 99.26%
   * - Macros in all (the sign-off's figure)
     - 68.52
     - 84.21
     - 43.79
     -
   * - Clock tree cells
     - 3.95
     - 4.80
     - 4.73
     -
   * - Sequential cells
     - 7.96
     - 9.27
     - 9.32
     -
   * - Combinational cells
     - 5.64
     - 6.26
     - 6.40
     -
   * - Total on the workload
     - 86.07
     - 104.55
     - 64.24
     -

Every macro clock pin now sees its clock's edges in exactly its enable's share. The macros' fixed 30.0 mW (the
requirement's figures scaled to 1 GHz) and their leakage stand; the rest of the macro figure is clock-pin energy times
duty. The cells draw 0.11 mW more than in release 2.0, from the gates and the ECO's twin buffers.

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
     - +25.2 ps
     - ``u_lane1.e_long_valid`` to ``u_lane1.open_bits[11]`` (the lane's parse, as in release 2.0)
     - +4.1 ps
     - ``u_lane0.core[10].carry_type[2]`` to ``u_lane0.core[0].carry_bytes[10]``
   * - capture
     - +25.2 ps
     - the same
     - +4.1 ps
     - the same
   * - shift
     - +706.6 ps
     - ``u_occ_core.window_sync.stage2`` to ``u_occ_core.window_enable``
     - +4.1 ps
     - the same

From the sign-off's setup report (func, SS)::

    0.2869 ^ u_lane1.e_long_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.3551 v u_lane1.e_long_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.4444 v _061465_/Y (OA33x2_ASAP7_75t_SL)       fanout 6
    0.8334 v _061590_/Y (INVx5_ASAP7_75t_L)         fanout 26
    1.1956 v u_lane1.open_bits[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                        0.0252   slack (MET)

Gate enables and macro inputs
-----------------------------

``make release-figures``, setup at SS of every gate enable and the gate's clock lead over its macro pin (func, midway
arrivals), and hold at FF at the macros' inputs, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Worst enable setup at SS
     - Gate clock, macro pin (func)
     - Worst hold at the macros' inputs at FF
   * - Return stacks
     - 8
     - +70.6 (stack 1, macro 2, from u_mark_in.port_tag[3])
     - 201.5 to 232.9, 262.4 to 297.9
     - +18.0 (592 input pins)
   * - Reassembly banks
     - 4
     - +218.8 (bank l0_b0, from the dispatcher's core[22] count)
     - 223.8 to 230.8, 276.5 to 289.8
     - +17.1 (292 input pins)
   * - Output buffer
     - 4
     - +203.8 (out_ram3, from u_formatter.out_valid[1])
     - 221.7 to 233.2, 286.4 to 307.8
     - +18.5 (296 input pins)
   * - Elastic buffer, write (clk_rx)
     - 2
     - +1,335.8
     - 203.6, 260.0 to 265.9
     - +22.3 (102 input pins, both sides)
   * - Elastic buffer, read
     - 2
     - +429.8
     - 221.0 to 223.2, 277.5 to 281.5
     -

The flow keeps 20 ps more hold uncertainty at the SRAM clock pins; the sign-off, with its 8 ps, leaves +17.1 ps at the
least there.

Port paths
----------

``make release-figures``, func mode, one path per endpoint, setup at SS and hold at FF, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
     - Setup at SS
     - Hold at FF
     - Release 2.0 setup
     - Release 2.0 hold
   * - rx_* inputs
     - 71
     - +662.2
     - +33.7
     - +663.2
     - +31.6
   * - rec_valid, rec_data outputs
     - 257
     - +113.0
     - +33.1
     - +178.8
     - +33.5
   * - rec_ready to registers
     - 3
     - +39.8
     - +41.3
     - +97.0
     - +20.5
   * - rec_ready to the output clock gates
     - 3
     - +74.1
     - +67.3
     - +83.3
     - +56.1
   * - mark_* inputs
     - 72
     - +66.6
     - +43.8
     - +79.9
     - +39.3
   * - cap_in_* inputs
     - 264
     - +98.0
     - +34.7
     - +101.6
     - +32.6
   * - cap_out_* outputs
     - 264
     - +51.6
     - +32.1
     - +28.5
     - +31.0

The output groups (rec_*) and rec_ready lost 10 to 66 ps of setup against release 2.0, as the formatter's registers and
their tree moved in the new placement; every group keeps at least +39.8 ps.

Clocks
------

The own clock report (``make clock-report``) on the routed layout, at SS midway and the worse of SS and FF for slew:

.. list-table::
   :header-rows: 1

   * - Mode
     - Domain
     - Insertion min, mean, max
     - Skew
     - Latest sink
   * - func
     - clk_core
     - 261.1, 275.4, 307.8
     - 46.7
     - u_formatter.u_out_ram2.u_macro/clk
   * - func
     - clk_rx
     - 252.4, 253.8, 265.9
     - 13.5
     - u_elastic.u_tag_ram.u_macro/wclk
   * - capture
     - clk_core
     - 283.7, 310.0, 342.4
     - 58.8
     - u_formatter.u_out_ram2.u_macro/clk
   * - shift
     - scan_clk
     - 283.4, 301.5, 334.2
     - 50.8
     - u_formatter.u_out_ram2.u_macro/clk

Clock-path slew is 44.1 ps at SS and 39.1 ps at FF at the worst of 15,971 tree pins, in every mode. The report names
each macro clock pin with its gate, the gate's size and both arrivals; the gates are ICGx2 to ICGx5. Two output-buffer
macro pins (out_ram2, out_ram0) are the latest capture sinks at 342.4 and 337.2 ps, within the 350 ps limit but against
the plan's aim; their feeds run 28 and 43 um from gates that share one driver.

Known risks at 1 GHz
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Last-IP loop, back-to-back updates of one core (setup at SS)
     - +398.3 ps (lane 0), +479.9 ps (lane 1)
     - +372.5 ps (lane 0), +444.9 ps (lane 1)
   * - Pop mark to return record (bench, every run)
     - 3 cycles worst, 5 allowed
     - 3 cycles worst, 5 allowed
   * - cap_in to stage 1, stage 1 to stage 2, stage 2 to cap_out
     - +101.6, +473.2, +28.5 ps
     - +98.0, +448.1, +51.6 ps
   * - Stage flops in the north half (stage 1, stage 2)
     - 264, 0 of 264
     - 264, 0 of 264
   * - clk_core OCC root, latest sink (capture, midway)
     - 119.2 ps, 322.4 ps
     - 127.0 ps, 342.5 ps
   * - clk_rx OCC root, latest sink (capture, midway)
     - 105.3 ps, 297.5 ps
     - 78.2 ps, 254.2 ps
   * - Narrowest clk_core pulse in the OCC simulation with the layout's delays
     - 0.505 ns at SS, 0.501 ns at FF
     - 0.506 ns at SS, 0.500 ns at FF (450 ps allowed)

Against release 2.0
-------------------

Release 2.0's figures come from run release_2_0, release 2.1's from run release_2_1 (the sign-off's) and the own checks
of the same layout.

============================================ ======================= =======================
Figure                                       Release 2.0             Release 2.1
============================================ ======================= =======================
Setup at SS, func and capture                +29.6 ps                +25.2 ps
Setup at SS, shift                           +697.8 ps               +706.6 ps
Setup at TT / FF, func                       +127.2 / +168.0 ps      +138.1 / +181.7 ps
Hold at FF, every mode                       +4.6 ps                 +4.1 ps
Hold at SS, func / shift                     +18.3 / +17.0 ps        +20.8 / +20.8 ps
Insertion, own report (capture clk_core)     322.4 ps                342.4 ps
Skew, own report / sign-off                  40.8 / 56.3 ps          58.8 / 63.0 ps
Clock-path slew at SS / FF, own report       41.4 / 35.8 ps          44.1 / 39.1 ps
Port skew (sign-off)                         19.9 ps                 26.0 ps
Mean clk_core arrival, func SS / FF          265.0 / 172.1 ps        273.7 / 179.1 ps
Synthesized cells, area                      45,754, 7,367 um2       45,660, 7,371 um2
Starting utilization                         52.1%                   52.1%
Placed cells (with spares and hold buffers)  53,676                  54,310
Registers                                    13,307                  13,307
SLVT share                                   5.1% (2,723)            4.6% (2,472)
SLVT leakage at TT, share of the cells'      62.6% of 0.125 mW       62.0% of 0.123 mW
Hold buffers (scan, ports, SRAM, crossings,  1,645 (302, 905, 394,   1,820 (320, 922, 496,
other)                                       8, 36)                  8, 74)
Cell area, routed utilization                9,235.2 um2, 58.0%      9,312.5 um2, 58.2%
Wire length                                  557,215 um              581,321 um
Vias                                         678,030                 702,255
Power, workload                              104.55 mW               64.24 mW
  clock tree                                 4.80 mW                 4.73 mW
  sequential                                 9.27 mW                 9.32 mW
  combinational                              6.26 mW                 6.40 mW
  macros                                     84.21 mW                43.79 mW
  leakage                                    2.43 mW                 2.43 mW
Static IR drop                               1.40% (9.8 mV)          1.14% (8.0 mV)
Router and sign-off DRC                      0, 0                    0, 0
Port throughput, dropped words               5.000 GB/s, 0           5.000 GB/s, 0
Coverage, lines and branches                 99.88%, 99.50%          99.88%, 99.50%
Mutants caught (all, control)                93.3%, 90%              93.3%, 90%
Scan chains                                  32 of 417 and 418       32 of 417 and 418
Layouts from a clean checkout                5.9 min (three)         8.1 min (all four)
Release sign-off                             61 min (grade alone)    75 min (release alone)
============================================ ======================= =======================

The power falls by 39%, and the static drop with it. The later macro clocks cost hold buffers at the SRAM inputs (496
against 394), and the ECO stages' twins and hold cells add 634 cells over release 2.0.

Function
--------

The release's bench is the locked bench and model with the release 1.2 patch, release 2.0's 12 runs at
``+period_ns=1.0`` on the new RTL. Every run passes, the workload gives ``FIGURE port_gbps 5.000`` and ``FIGURE
dropped_words 0``, and every run reports ``pop latency: worst 3 cycles``, so the cycle rules hold as release 2.0 checks
them. The mutants left release 2.0's four survivors and no new one; three mutants on the macros' idle pins were set aside
by the sign-off's own rule. The two lane survivors are proved equal by ``make slot-mutant-proof`` and ``make
grade-mutant-proof`` (the lanes are release 2.0's), the other two are listed in ``tb/pending``.

``make wrapper-proofs`` proves each gated wrapper kind (256x64, 128x64, and the register file with both clocks free)
equal to release 2.0's at every cycle, contents and read data, with the block's macro models, by k-induction with
smtbmc and z3, with test_enable held low and with it free, and shows a copy gated by the wrong enable failing in the base
case. The four-state reset simulation finds no unknown ENA, SE or macro clock pin in 500 cycles after reset, on the RTL
and the netlist, and ``make reset-x-gates-test`` shows it failing on an unreset enable and an open one.

Sign-off
--------

``make signoff SIGNOFF_SETS=1ghz_lp SIGNOFF_ARGS=--release`` ran every own check of the layout, each passing (check-final,
check-spares, clock-report, scan-enable-report, scan-chains, scan-sim, occ-sim, occ-sim-sdf, reset-x-sim, handoff,
compare-views, hold-report, release-figures, grade-pins-check, leakage-by-vt and its test, grade-lef-compare and its
test, reset-x-gates-test, power-report and its test, wrapper-proofs, saturation-proof, slot-mutant-proof and
grade-mutant-proof), then the sign-off, and exited 0 after 74.7 minutes. The sign-off's figures equal run record_2_1's
but for the bench's run time. From its log::

    PASS  frozen       4 of 4 items passed, 288 s
    PASS  equiv        6 of 6 items passed, 296 s
    PASS  electrical   19 of 19 items passed, 713 s
    PASS  slack        63 of 63 items passed, 718 s
    PASS  power        4 of 4 items passed, 1340 s
    PASS  ir           2 of 2 items passed, 1780 s
    PASS  drc          3 of 3 items passed, 1905 s
    PASS  mutants      2 of 2 items passed, 2129 s
    PASS  clocks       21 of 21 items passed, 2824 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=9312.5 wire_length_um=5.8132e+05 power_mw=64.242 period_ns=1
    SIGNOFF PASS nisqually_ptd_1ghz_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run or open
---------------

* DRC over the die: the sign-off's own draw and six further draws (``make drc-seeds``, seeds 1 to 6) passed and cover
  208 of 361 windows; seeds 7 to 10 were not run, for time (``runs/drc_seeds.rst``).
* Two output-buffer macro pins are the latest capture sinks (342.4 ps), which the plan meant to avoid; 7.6 ps under
  the limit.
* The wrapper proofs model the ICG from its Liberty function and assume both copies start with equal contents; setup of
  the enable to the gate is left to timing.
* Synthesis of releases 2.0 and 2.1 reads no constraints file through a link, so ports.sdc and scan.sdc, which the
  grade's constraints link to, are not read there (their port budgets and scan constraints reach the layout stages);
  found on this release and listed.
