Release 3.0: the 40-core derivative
===================================

Release 3.0 is release 2.1 at ``CORES_PER_LANE`` = 20, the slice of a probe for hosts of up to 160 cores: 40 host
cores, ten return-stack macros, the port's 5 GB/s at 1 GHz, and every target of the requirements, on an outline of its
own with release 2.1's ports, port sides and pin order. The sign-off command passes it, but one own check, the
comparison of its timing models with the block, fails on one arc by 0.03 ps, so release 3.0 is not signed off until
that check passes. The release run is release_3_0: a clean checkout of commit
a60e9fb, beside the locked limits, built all five layouts with make, and ``make signoff SIGNOFF_SETS=40core
SIGNOFF_ARGS=--release`` ran every own check of the derivative's layout and ``signoff run
signoff/nisqually_ptd_40core.toml --release``. The record ``runs/signoff.csv`` holds the derivative's rows, written by run
record_3_0 (``signoff run signoff/nisqually_ptd_40core.toml --record``, SIGNOFF PASS, 29 passed) on the same layout (DEF
MD5 cd91809c66e40315396cceef80f0f531).

.. image:: layout_release_3_0.png

The picture shows the routed layout with the fill and the taps left out. The ten return-stack macros are highlighted,
four per lane west of the corridor and the fifth east of it on each edge, and the two rulers mark the corridor's edges
from its placement blockage (x 99.96 to 121.67 um).

What C = 20 changed
-------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Called for by
   * - RTL: the top's CORES_PER_LANE default set to 20 (``derivative_40core/rtl.patch``, one hunk)
     - Review finding 21; no path or bench report called for another hunk
   * - Bench and model patch (``derivative_40core/bench.patch``): one core count checked against the RTL's, enable_high
       read for tags 32 to 62, 64-bit masks, out-of-range tags above the count, held-lane stimulus from the queue depth,
       tag-limit runs
     - Review findings 19 and 22; three mutants that survived the first sign-off draw (two stack-pointer bits of tags 31
       and 3, lane 1's update_step) are caught by a push and pop walk on every core and a held-context phase
   * - Outline from the synthesized area at 52%: die 188.19 x 206.82 um
     - The locked outline goal (37,500 to 40,500 um2): 38,921.5 um2
   * - The fifth return stack of each lane east of the corridor; the corridor found from its placement blockage by the
       pin step and the floorplan check
     - Review finding 20
   * - Release 2.1's pins moved onto the new outline in their order
     - The ports, sides and pin order of release 2.1, held by the sign-off's frozen check and ``make
       derivative-pins-check``
   * - Synthesis reads the derivative's constraints whole (the constraint folder as the design folder)
     - Releases 2.0 and 2.1 read no file through a link; their synthesis stays as released
   * - The ECO twin may move a held macro gate's clock pin
     - Run 40core_first: the first ECO stage stopped on a twin whose loads held a macro gate
   * - The gate of a repeated macro feed one level further up the tree
     - Run 40core_first: lane 0's second return stack the latest clk_core sink (290.9 ps func, 322.6 ps capture), 4.1
       ps after the latest register; run 40core_gate_x5: an ICGx5 gate left it at 292.2 ps

Synthesis gave 49,193 cells and 14,545 registers (1 GHz script), 3,515 cells and 1,238 registers more than release
2.1; the plan expected 2,523 and 1,238 with the 800 MHz script. The cell area is 7,949.5 um2 against the plan's 7,950,
so the outline stands, and the placement came out at 52.0% in a core of 186.03 x 204.66 um (aspect 1.100).

Placed timing at SS, before the tree, with scan flops, clock gates, OCV, uncertainty and the macro gates' lead
(run placement_40core): func and capture +47.6 ps, shift +751.8 ps, clk_rx +692.4 ps, about 5% of the period in hand.
No lever of the plan was needed. The per-core array reads at 32:1 are not among the worst paths; lane 0's parse is.

Worst paths at SS
-----------------

Sign-off timing of the extracted layout (run record_3_0, the same in release_3_0):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Worst setup path
     - Worst internal path
     - Hold at FF
   * - func
     - +46.1 ps
     - rec_ready to ``u_formatter.out_valid[0]`` (port budget 620 ps)
     - +50.3 ps, ``u_lane0.p_end_type[5]`` to ``u_lane0.e_long_bits[6]`` (lane 0's parse)
     - +3.0 ps
   * - capture
     - +39.6 ps
     - the same
     - the same
     - +3.0 ps
   * - shift
     - +712.4 ps
     - ``u_occ_core.prog[1]`` to ``u_occ_core.window_enable``
     -
     - +3.0 ps

The worst hold path at FF in every mode is ``u_formatter.status_counts[91]`` to ``u_formatter.return_entry[3].entry[55]``.

Port paths
----------

``make release-figures``, func mode, one path per endpoint, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
     - Setup at SS
     - Hold at FF
   * - rx_* inputs
     - 71
     - +606.7
     - +53.8
   * - rec_valid, rec_data outputs
     - 257
     - +165.8
     - +30.5
   * - rec_ready to registers
     - 3
     - +46.1
     - +34.5
   * - rec_ready to the output gates
     - 3
     - +78.2
     - +60.2
   * - mark_* inputs
     - 72
     - +55.2
     - +42.9
   * - cap_in_* inputs
     - 264
     - +94.7
     - +34.0
   * - cap_out_* outputs
     - 264
     - +74.1
     - +33.0

Known risks at 40 cores
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - Last-IP loop, back-to-back updates of one core (setup at SS)
     - +372.5 ps (lane 0), +444.9 ps (lane 1)
     - +343.4 ps (lane 0), +342.6 ps (lane 1), 40 cores, 2,600 registers
   * - Pop mark to return record (bench, every run)
     - 3 cycles worst, 5 allowed
     - 3 cycles worst, 5 allowed
   * - cap_in to stage 1, stage 1 to stage 2, stage 2 to cap_out
     - +98.0, +448.1, +51.6 ps
     - +94.7, +421.9, +74.1 ps
   * - Gate enables at SS (least), macro inputs' hold at FF (least)
     - +70.6, +17.1 ps
     - +139.6 ps (lane 1's fifth stack, from the mark port's tag register), +17.6 ps (a reassembly bank's write data)
   * - clk_core OCC root, latest sink (capture, midway)
     - 127.0 ps, 342.5 ps
     - 120.8 ps, 319.0 ps
   * - Narrowest clk_core pulse in the OCC simulation with the layout's delays
     - 0.506 ns at SS, 0.500 ns at FF
     - 0.505 ns at SS, 0.499 ns at FF (450 ps allowed)

Clocks
------

The own clock report (``make clock-report``) on the routed layout, at SS midway:

.. list-table::
   :header-rows: 1

   * - Mode
     - Domain
     - Insertion min, mean, max
     - Skew
     - Latest sink
   * - func
     - clk_core
     - 240.8, 261.9, 287.3
     - 46.6
     - ``u_formatter.packer[0].entry[0].slot[1].data[13]``
   * - func
     - clk_rx
     - 239.6, 241.1, 252.9
     - 13.3
     - ``u_elastic.u_tag_ram.u_macro/wclk``
   * - capture
     - clk_core
     - 272.4, 293.6, 319.0
     - 46.6
     - ``u_formatter.packer[0].entry[0].slot[1].data[13]``
   * - capture
     - clk_rx
     - 252.1, 265.6, 278.1
     - 26.0
     - ``u_elastic.u_tag_ram.u_macro/wclk``
   * - shift
     - scan_clk
     - 261.2, 282.5, 307.8
     - 46.6
     - ``u_formatter.packer[0].entry[0].slot[1].data[13]``

Clock-path slew is 42.9 ps at SS and 37.0 ps at FF at the worst of 17,009 tree pins, in every mode. The report names
each of the 22 macro clock pins with its gate (ICGx2 to ICGx5) and both arrivals; no macro pin is among the five
latest clk_core sinks. In clk_rx the elastic buffer's two write clocks are the latest sinks (278.1 ps in capture), 11
ps after the latest clk_rx register and 72 ps under the limit, as in release 2.1. From the report::

    capture  clk_core   14455    272.4    293.6    319.0     46.6  pass
        latest five: u_formatter.packer[0].entry[0].slot[1].data[13]$_SDFF_PP0_/CLK 319.0, ...
    capture  u_return_stack0.u_stack_ram1.u_macro/clk    293.8     20.8  u_return_stack0.u_stack_ram1.u_clock_gate.u_cell ICGx4_ASAP7_75t_L     210.1     20.2

Power
-----

``make power-report`` on run record_3_0's power folder, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.1
     - Release 3.0
     - Edge share of the macro clock pins (release 3.0)
   * - Return stacks
     - 16.49 (8 macros)
     - 20.49 (10 macros)
     - 1.42 to 1.77% each
   * - Reassembly banks
     - 8.91
     - 8.88
     - 30.65 to 30.84%
   * - Output buffer
     - 8.93
     - 8.93
     - 8.41%
   * - Elastic buffer register files
     - 9.46
     - 9.44
     - read 61.80%, write 98.88%
   * - Clock tree, sequential, combinational cells
     - 4.73, 9.32, 6.41
     - 4.52, 9.58, 6.76
     -
   * - Total on the workload
     - 64.24
     - 68.61
     -

The two more stack macros add 4.0 mW of fixed power and leakage, and the 1,238 more registers and their logic about
0.6 mW; the plan estimated about 70 mW.

Against release 2.1
-------------------

Release 2.1's figures come from run release_2_1, release 3.0's from run record_3_0 (the sign-off's) and the own checks
of the same layout.

============================================ ======================= =======================
Figure                                       Release 2.1             Release 3.0
============================================ ======================= =======================
Cores, tags in range                         32, 0 to 31             40, 0 to 39
Die, core                                    186.516 x 187.650 um,   188.19 x 206.82 um,
                                             184.36 x 185.49 um      186.03 x 204.66 um
Die area                                     34,999.7 um2            38,921.5 um2
Setup at SS, func / capture / shift          +25.2 / +25.2 /         +46.1 / +39.6 /
                                             +706.6 ps               +712.4 ps
Setup at TT / FF, func                       +138.1 / +181.7 ps      +138.6 / +186.2 ps
Hold at FF, every mode                       +4.1 ps                 +3.0 ps
Hold at SS, func / shift                     +20.8 / +20.8 ps        +17.9 / +15.6 ps
Insertion, own report (capture clk_core)     342.4 ps                319.0 ps
Skew, own report / sign-off                  58.8 / 63.0 ps          46.6 / 67.0 ps
Clock-path slew at SS / FF, own report       44.1 / 39.1 ps          42.9 / 37.0 ps
Port skew (sign-off)                         26.0 ps                 17.3 ps
Mean clk_core arrival, func SS / FF          273.7 / 179.1 ps        262.5 / 169.8 ps
Synthesized cells (sign-off count)           45,660                  49,173
Registers                                    13,307                  14,545
Placed cells (with spares and hold buffers)  54,310                  57,059
SLVT share                                   4.6% (2,472)            7.7% (4,368)
SLVT leakage at TT, share of the cells'      62.0% of 0.123 mW       67.7% of 0.154 mW
Hold buffers (scan, ports, SRAM, crossings,  1,820 (320, 922, 496,   1,825 (301, 908, 577,
other)                                       8, 74)                  8, 31)
Cell area, routed utilization                9,312.5 um2, 58.2%      9,903.7 um2, 57.6%
Wire length                                  581,321 um              604,164 um
Vias                                         702,255                 715,184
Power, workload                              64.24 mW                68.61 mW
Static IR drop                               1.14% (8.0 mV)          1.11% (7.8 mV)
Router and sign-off DRC                      0, 0                    0, 0
Port throughput, dropped words               5.000 GB/s, 0           5.000 GB/s, 0
Coverage, lines and branches                 99.88%, 99.50%          99.88%, 99.50%
Mutants caught (all, control)                93.3%, 90%              93.3%, 90%
Scan chains                                  32 of 417 and 418       32 of 456 and 457
Layouts from a clean checkout                8.1 min (all four)      9.4 min (all five)   
Release sign-off                             75 min (release alone)  93 min (release alone)  
============================================ ======================= =======================

Function
--------

The derivative's bench is the locked bench and model with the release 1.2 patch and the derivative's own patch. Release
2.1's 12 runs at ``+period_ns=1.0`` pass at 40 cores; the workload spreads the full port rate over all 40 tags with the
same stretches of rec_ready low and gives ``FIGURE port_gbps 5.000`` and ``FIGURE dropped_words 0``, and every run
reports ``pop latency: worst 3 cycles``. The tag limits run after the ignored run, and alone as ``+test=tags`` in ``make
derivative-bench``. The patched bench passes the same runs on release 2.1's RTL at 32 cores, and on copies at 24 and 32
cores, each at 5.000 GB/s with no drop, and ``make derivative-bench-count-test`` shows it stopping on an RTL left at
16 per lane (``BENCH FAIL core count: the bench has 20 cores per lane, the RTL 16``).

The first mutant draw in the derivative's configuration left 26 of 30 and 17 of 20 caught; its three new survivors
are caught by the added tests, and the draw now leaves release 2.1's four: the slot placement and lane 0's
continue_end[1], which ``make slot-mutant-proof`` and ``make grade-mutant-proof`` prove equal on the lane file that the
derivative keeps (at the lane's default of 16 cores per lane, not rerun at 20), drop_count bit 26 and write_defer, all
four listed in ``tb/pending``. The four-state reset simulation finds no unknown ENA, SE or macro clock pin of the 22
gates in 500 cycles after reset, on the RTL and the netlist.

Sign-off
--------

On a clean checkout of commit a60e9fb beside the current locked files, make built all five layouts in 9.4 minutes,
releases 1.1, 1.2, 2.0 and 2.1 byte for byte as their release runs had them (MD5 f12feffe6ac77923d4e72e05673b3b18,
ebf63a2e149023f8d782f7de7f8f923f, b0dbb13528e7c31fa199f9e774578b4d, 2fbb7cf33dc7068150ffe008b5b3d01c) and the
derivative's as run record_3_0's (cd91809c66e40315396cceef80f0f531). ``make signoff SIGNOFF_SETS=40core
SIGNOFF_ARGS=--release`` then ran the own checks of the derivative's layout, each passing but compare-views
(check-final, check-spares, clock-report, scan-enable-report, scan-chains, scan-sim, occ-sim, occ-sim-sdf, reset-x-sim,
handoff, hold-report, release-figures, derivative-pins-check and its test, check-corridor-test, leakage-by-vt and its
test, reset-x-gates-test, power-report and its test, wrapper-proofs, saturation-proof, slot-mutant-proof and
grade-mutant-proof), then the sign-off, in 93 minutes, the first 30 of them beside the CI dry run. The sign-off's
figures equal run record_3_0's but for the bench's run time, and make exited 2 for compare-views. From the logs::

    FAIL  compare-views, last lines of build/40core/signoff_own/compare-views.log:
        compare_views: FAIL, 6 models, 3 faults
        FAIL func_ss: cap_in_data[66]: setup rise against clk_core is 17.91 ps in the model and 16.72 ps in the block, +1.19 ps, beyond 1.17 ps
    PASS  frozen       2 of 2 items passed, 412 s
    PASS  equiv        6 of 6 items passed, 834 s
    PASS  slack        63 of 63 items passed, 967 s
    PASS  power        4 of 4 items passed, 1450 s
    PASS  ir           2 of 2 items passed, 1767 s
    PASS  drc          3 of 3 items passed, 2263 s
    PASS  clocks       21 of 21 items passed, 3172 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=38921 cell_area_um2=9903.7 wire_length_um=6.0416e+05 power_mw=68.606 period_ns=1
    SIGNOFF PASS nisqually_ptd_40core: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check ran beside the current locked files (7 of 7 unchanged, the configuration including the derivative's
locked limits). The frozen check held the ports and the pin order to release 2.1's final layout; the pins' shapes and
the outline are the derivative's own.

Not run or open
---------------

* ``make compare-views LAYOUT_SET=40core`` fails on one arc: the SS models give cap_in_data[66] a setup requirement
  1.19 to 1.20 ps above the block's, 0.02 to 0.03 ps beyond its bound of 1.17 ps. The pin's 27 um wire to its hold
  buffer gives a 46.8 ps input slew, between the model table's 40 and 80 ps index points; the model is the pessimistic
  side. It stays a failing own check, listed in ``tb/pending``.
* DRC over the die: the sign-off's own draw (75 of 361 windows) and the ten further draws (``make drc-seeds``) passed
  and cover 233 windows; seed 1 ran beside this run's sign-off, seeds 2 to 10 on a quiet machine
  (``runs/drc_seeds.rst``).
* Hold at FF is +3.0 ps at sign-off, on top of the 8 ps hold uncertainty (release 2.1: +4.1 ps).
* The two lane survivors' proofs take the lane at its default of 16 cores per lane.
* Counts above 20 per lane leave the upper cores without a return stack, and nothing stops such a build at
  elaboration; a copy at 24 per lane fails the returns test.
* The elastic buffer's write clocks are the latest clk_rx sinks, 72 ps under the limit.
