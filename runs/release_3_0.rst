Release 3.0: the 40-core derivative
===================================

Release 3.0 is release 2.1 at ``CORES_PER_LANE`` = 20, the slice of a probe for hosts of up to 160 cores: 40 host
cores, ten return-stack macros, the port's 5 GB/s at 1 GHz, and every target of the requirements, on an outline of its
own with release 2.1's ports, port sides and pin order. The release run is release_3_0b: a clean checkout of commit
478d7ba, beside the locked limits, built all five layouts with make, was fast-forwarded to commit 49fbb59, which adds
only the record rows, and ``make signoff SIGNOFF_SETS=40core SIGNOFF_ARGS=--release`` ran every own check of the
derivative's layout and ``signoff run signoff/nisqually_ptd_40core.toml --release``. The record ``runs/signoff.csv``
holds the derivative's rows, written by run record_3_0b (``signoff run signoff/nisqually_ptd_40core.toml --record``,
SIGNOFF PASS, 29 passed) on the same layout (DEF MD5 a563ab9b6356363ea97dd521b80ff827).

The first release run, release_3_0 of commit a60e9fb on run record_3_0's layout, gave SIGNOFF PASS but failed one own
check, the comparison of the timing models with the block, by 0.03 ps. Its cause was the wire between the cap_in pins
and their first cells; the release layout keeps those cells beside the pins (The first release run, below).

.. image:: layout_release_3_0.png

The picture shows the routed layout of run record_3_0b with the fill and the taps left out. The ten return-stack macros
are highlighted, four per lane west of the corridor and the fifth east of it on each edge, and the two rulers mark the
corridor's edges from its placement blockage (x 99.96 to 121.67 um).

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
   * - The bus stage regions stop 4 um short of the corridor's ends, and the bus port cells are held where placement
       puts them, beside their pins
     - Run release_3_0: compare-views failed one cap_in arc by 0.03 ps, the models drifting from the block with the
       5 to 30 um wire from pin to first cell (The first release run)
   * - Far loads under a register clock gate get a twin halfway to them, and the gate above a moved buffer is raised
       a size per 10 um of the move
     - Runs 40core_port_held and 40core_gate_raise: the last ECO stage left clock pins at 49.9 and 47.7 ps (limit 45)

Synthesis gave 49,193 cells and 14,545 registers (1 GHz script), 3,515 cells and 1,238 registers more than release
2.1; the plan expected 2,523 and 1,238 with the 800 MHz script. The cell area is 7,949.5 um2 against the plan's 7,950,
so the outline stands, and the placement came out at 52.0% in a core of 186.03 x 204.66 um (aspect 1.100).

Placed timing at SS on the first layout, before the tree, with scan flops, clock gates, OCV, uncertainty and the macro
gates' lead (run placement_40core): func and capture +47.6 ps, shift +751.8 ps, clk_rx +692.4 ps, about 5% of the period in hand.
No lever of the plan was needed. The per-core array reads at 32:1 are not among the worst paths; lane 0's parse is.

Worst paths at SS
-----------------

Sign-off timing of the extracted layout (run record_3_0b):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Worst setup path
     - Hold at FF
   * - func
     - +20.8 ps
     - ``u_lane1.e_long_valid`` to ``u_lane1.open_bits[6]`` (lane 1's parse, with a delay cell at its end)
     - +3.3 ps
   * - capture
     - +20.8 ps
     - the same
     - +3.3 ps
   * - shift
     - +709.0 ps
     - ``u_occ_core.prog[1]`` to ``u_occ_core.window_enable``
     - +3.3 ps

The worst hold path at FF in every mode is ``u_formatter.packer[1].entry[3].slot[2].data[61]`` to the scan input of
``u_formatter.drop_tag[1]``; hold at SS is +20.1 ps. The worst setup path is release 2.1's (lane 1's e_long_valid to
open_bits, +25.2 ps there). On the first layout (run record_3_0) the worst setup was +39.6 ps, on rec_ready's budget;
on the release layout this path's launch clock, behind lane 1's extract gate, arrives 29 ps after its capture clock,
and a 34 ps delay cell from hold repair stands at its end.

Port paths
----------

``make release-figures`` on run record_3_0b's layout, func mode, one path per endpoint, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
     - Setup at SS
     - Hold at FF
   * - rx_* inputs
     - 71
     - +609.2
     - +54.9
   * - rec_valid, rec_data outputs
     - 257
     - +132.3
     - +32.8
   * - rec_ready to registers
     - 3
     - +73.3
     - +33.0
   * - rec_ready to the output gates
     - 3
     - +81.5
     - +61.8
   * - mark_* inputs
     - 72
     - +60.6
     - +52.7
   * - cap_in_* inputs
     - 264
     - +89.4
     - +31.3
   * - cap_out_* outputs
     - 264
     - +66.3
     - +34.6

Known risks at 40 cores
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - Last-IP loop, back-to-back updates of one core (setup at SS)
     - +372.5 ps (lane 0), +444.9 ps (lane 1)
     - +348.8 ps (lane 0), +378.8 ps (lane 1), 40 cores, 2,600 registers
   * - Pop mark to return record (bench, every run)
     - 3 cycles worst, 5 allowed
     - 3 cycles worst, 5 allowed
   * - cap_in to stage 1, stage 1 to stage 2, stage 2 to cap_out
     - +98.0, +448.1, +51.6 ps
     - +89.4, +411.5, +66.3 ps
   * - Gate enables at SS (least), macro inputs' hold at FF (least)
     - +70.6, +17.1 ps
     - +115.5 ps (output buffer macro 3, from the packer's complete flag), +17.3 ps (lane 0's fifth stack's write data,
       from the mark port's address register)
   * - clk_core OCC root, latest sink (capture, midway)
     - 127.0 ps, 342.5 ps
     - 121.1 ps, 324.9 ps (lane 0's first return-stack macro)
   * - Narrowest clk_core pulse in the OCC simulation with the layout's delays
     - 0.506 ns at SS, 0.500 ns at FF
     - 0.505 ns at SS, 0.501 ns at FF (450 ps allowed)

Clocks
------

The own clock report (``make clock-report``) on run record_3_0b's layout, at SS midway:

.. list-table::
   :header-rows: 1

   * - Mode
     - Domain
     - Insertion min, mean, max
     - Skew
     - Latest sink
   * - func
     - clk_core
     - 246.6, 267.5, 292.7
     - 46.2
     - ``u_return_stack0.u_stack_ram0.u_macro/clk``
   * - func
     - clk_rx
     - 222.0, 223.9, 250.4
     - 28.4
     - ``u_occ_rx.window_enable`` (the OCC's window flops)
   * - capture
     - clk_core
     - 278.8, 299.7, 324.9
     - 46.2
     - ``u_return_stack0.u_stack_ram0.u_macro/clk``
   * - capture
     - clk_rx
     - 250.3, 253.2, 265.2
     - 14.9
     - ``u_elastic.u_tag_ram.u_macro/wclk``
   * - shift
     - scan_clk
     - 263.3, 284.1, 309.5
     - 46.2
     - ``u_return_stack0.u_stack_ram0.u_macro/clk``

Clock-path slew is 42.9 ps at SS and 36.4 ps at FF at the worst of 17,381 tree pins, in every mode; the last ECO stage
found no clock pin over 43 ps. The report names each of the 22 macro clock pins with its gate (ICGx2 to ICGx5) and
both arrivals. Lane 0's first and third return-stack pins are the latest clk_core sinks, 324.9 and 323.5 ps in capture,
2.0 ps after the latest register and 25 ps under the limit, which the plan meant to avoid (on the first layout no macro
pin was among the latest five); their gates, ICGx5 and ICGx4, lead them by 69 and 61 ps. In capture the elastic
buffer's two write clocks are the latest clk_rx sinks (265.2 ps), 11 ps after the latest clk_rx register and 85 ps under
the limit, as in release 2.1. The sign-off's measure of skew is 55.3 ps (67.0 ps on the first layout). From the
report::

    capture  clk_core   14455    278.8    299.7    324.9     46.2  pass
        latest five: u_return_stack0.u_stack_ram0.u_macro/clk 324.9, u_return_stack0.u_stack_ram2.u_macro/clk 323.5, ...
    capture  u_return_stack0.u_stack_ram0.u_macro/clk    324.9     27.0  u_return_stack0.u_stack_ram0.u_clock_gate.u_cell ICGx5_ASAP7_75t_L     255.5     28.4
    func     slew  ss  pins  17381  worst   42.9 ps at clkbuf_leaf_4__015841_/A  limit 45.0 ps  over 0  pass

Power
-----

``make power-report`` on the layout of run record_3_0b (its own sign-off power run, whose total equals the record's),
in mW:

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
     - 5.01, 9.56, 6.80
     -
   * - Total on the workload
     - 64.24
     - 69.11
     -

The two more stack macros add 4.0 mW of fixed power and leakage, and the 1,238 more registers and their logic about
0.9 mW; the plan estimated about 70 mW. The first layout drew 68.61 mW; the release layout's clock tree draws 0.49 mW
more, from the raised gates and the twins of the far-load rule.

Against release 2.1
-------------------

Release 2.1's figures come from run release_2_1, release 3.0's from run record_3_0b (the sign-off's) and the own checks
of the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - Cores, tags in range
     - 32, 0 to 31
     - 40, 0 to 39
   * - Die, core
     - 186.516 x 187.650 um, 184.36 x 185.49 um
     - 188.19 x 206.82 um, 186.03 x 204.66 um
   * - Die area
     - 34,999.7 um2
     - 38,921.5 um2
   * - Setup at SS, func / capture / shift
     - +25.2 / +25.2 / +706.6 ps
     - +20.8 / +20.8 / +709.0 ps
   * - Setup at TT / FF, func
     - +138.1 / +181.7 ps
     - +151.9 / +189.6 ps
   * - Hold at FF, every mode
     - +4.1 ps
     - +3.3 ps
   * - Hold at SS, func / shift
     - +20.8 / +20.8 ps
     - +20.1 / +20.1 ps
   * - Insertion, own report (capture clk_core)
     - 342.4 ps
     - 324.9 ps
   * - Skew, own report / sign-off
     - 58.8 / 63.0 ps
     - 46.2 / 55.3 ps
   * - Clock-path slew at SS / FF, own report
     - 44.1 / 39.1 ps
     - 42.9 / 36.4 ps
   * - Port skew (sign-off)
     - 26.0 ps
     - 19.5 ps
   * - Mean clk_core arrival, func SS / FF
     - 273.7 / 179.1 ps
     - 268.2 / 173.2 ps
   * - Synthesized cells (sign-off count)
     - 45,660
     - 49,173
   * - Registers
     - 13,307
     - 14,545
   * - Placed cells (with spares and hold buffers)
     - 54,310
     - 58,113
   * - SLVT share
     - 4.6% (2,472)
     - 6.7% (3,882)
   * - SLVT leakage at TT, share of the cells'
     - 62.0% of 0.123 mW
     - 66.5% of 0.155 mW
   * - Hold buffers (scan, ports, SRAM, crossings, other)
     - 1,820 (320, 922, 496, 8, 74)
     - 2,061 (400, 1,141, 476, 8, 36)
   * - Cell area, routed utilization
     - 9,312.5 um2, 58.2%
     - 10,032.4 um2, 57.9%
   * - Wire length
     - 581,321 um
     - 618,935 um
   * - Vias
     - 702,255
     - 735,533
   * - Power, workload
     - 64.24 mW
     - 69.11 mW
   * - Static IR drop
     - 1.14% (8.0 mV)
     - 1.12% (7.8 mV)
   * - Router and sign-off DRC
     - 0, 0
     - 0, 0
   * - Port throughput, dropped words
     - 5.000 GB/s, 0
     - 5.000 GB/s, 0
   * - Coverage, lines and branches
     - 99.88%, 99.50%
     - 99.88%, 99.50%
   * - Mutants caught (all, control)
     - 93.3%, 90%
     - 93.3%, 90%
   * - Scan chains
     - 32 of 417 and 418
     - 32 of 456 and 457
   * - Layouts from a clean checkout
     - 8.1 min (all four)
     - 9.4 min (all five)
   * - Release sign-off
     - 75 min (release alone)
     - 95 min (release alone)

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

The first release run
---------------------

Run release_3_0, a clean checkout of commit a60e9fb, rebuilt releases 1.1 to 2.1 byte for byte and the derivative as
run record_3_0's (DEF MD5 cd91809c66e40315396cceef80f0f531) and gave SIGNOFF PASS, 30 passed, in 93 minutes, but
``make compare-views`` failed one arc, so make exited 2::

    FAIL func_ss: cap_in_data[66]: setup rise against clk_core is 17.91 ps in the model and 16.72 ps in the block, +1.19 ps, beyond 1.17 ps

Diagnosis. On that layout each cap_in pin's first cell (its input buffer, or a delay cell in front of it) stood 5 to 30
um from the pin, just outside the stage 1 region, which reached the corridor's end and took only the stage registers.
Over every input arc of the func SS model, the largest difference from the block grew with that distance: at most 0.05
ps within 5 um, 0.42 ps at 5 to 15 um, 0.71 ps at 15 to 20 um, 1.19 ps at 20 to 30 um. To tell interpolation from
the wire, cap_in_data[66] was timed again in a copy of the comparison's session, limited to three pins and not kept,
with the pin's driving cell replaced by ideal ramps (clock pins as in the mode SDC), in ps:

.. list-table::
   :header-rows: 1

   * - Data pin slew
     - Block, ideal ramp
     - Model table
     - Model minus block
   * - 40.0
     - 16.01
     - 15.16
     - -0.85
   * - 46.8
     - 18.82
     - 17.91
     - -0.91
   * - 80.0
     - 32.12
     - 31.28
     - -0.83

Interpolation between the index points adds at most 0.06 ps. With the BUFx2 driving cell, whose output also reaches
46.8 ps at the pin, the block needs 16.72 ps, 2.10 ps less than with the ideal ramp: through 27 um of wire a driver's
waveform is not the ramp that the model's lumped pin assumes, so the bound that the comparison derives from the
tables' curvature cannot cover it. The fix is in the layout, not the check.

Fix and runs (``runs/runs.csv``):

* 40core_port_strip: the stage regions stop 4 um short of the corridor's ends. compare-views passed with the bus's
  worst arc at 0.55 of its bound, but the clock tree's legalization had pushed 177 of the 264 input buffers out of the
  strip, some 14 um east of their pins; cap_in first cells stood 11.1 um from their pins on average.
* 40core_port_held: the bus port cells are also held where placement puts them. Every cap_in first cell stands within
  2.5 um of its pin (1.8 um on average), and the bus's worst arc uses 0.45 of its bound. But the shifted placement
  left release 2.1's three ECO stages short: the third moved a buffer 30 um down return entry 5's gate net, which it
  left at 49.9 ps against the 45 ps limit.
* 40core_gate_raise: the gate above a buffer that a stage moves is raised a size per 10 um of the move (ICGx4 to
  ICGx8DC there; rerun on the previous stage's database, that net went from 49.9 to 35.3 ps, where one size up left
  45.8 ps). Return entry 0's far leaves, 60 um west of their gate, then stood at
  46.8 and 47.7 ps behind a twin placed beside the driver.
* 40core_far_twin: on branches under a register clock gate, the loads over 43 ps more than 40 um away get a twin
  halfway to them. The third ECO stage found no clock pin over 43 ps; this is the release layout (a563ab9b).

Setup at SS went from +39.6 ps on the first layout to +20.8 ps on the release layout, and hold at FF from +3.0 to +3.3
ps; the shorter cap_in paths took 233 more hold buffers at the port registers.

Sign-off
--------

On a clean checkout of commit 478d7ba beside the current locked files, make built all five layouts in 9.4 minutes,
releases 1.1, 1.2, 2.0 and 2.1 byte for byte as their release runs had them (MD5 f12feffe6ac77923d4e72e05673b3b18,
ebf63a2e149023f8d782f7de7f8f923f, b0dbb13528e7c31fa199f9e774578b4d, 2fbb7cf33dc7068150ffe008b5b3d01c) and the
derivative's as run record_3_0b's (a563ab9b6356363ea97dd521b80ff827). The checkout was fast-forwarded to commit
49fbb59, which adds only the record rows and the pending list's change, and ``make signoff SIGNOFF_SETS=40core
SIGNOFF_ARGS=--release`` then ran the own checks of the derivative's layout, each passing (check-final, check-spares,
clock-report, scan-enable-report, scan-chains, scan-sim, occ-sim, occ-sim-sdf, reset-x-sim, handoff, compare-views,
hold-report, release-figures, derivative-pins-check and its test, check-corridor-test, leakage-by-vt and its test,
reset-x-gates-test, power-report and its test, wrapper-proofs, saturation-proof, slot-mutant-proof and
grade-mutant-proof), then the sign-off, in 95 minutes, beside DRC draws and a CI dry run at lower priority. The sign-off's
figures equal run record_3_0b's but for the bench's run time, and make exited 0. From the logs::

    PASS  compare-views
    ...
    compare_views: PASS, 6 models, 0 faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       2 of 2 items passed, 386 s
    PASS  equiv        6 of 6 items passed, 1172 s
    PASS  slack        63 of 63 items passed, 1329 s
    PASS  power        4 of 4 items passed, 1638 s
    PASS  ir           2 of 2 items passed, 1939 s
    PASS  drc          3 of 3 items passed, 2563 s
    PASS  clocks       21 of 21 items passed, 3575 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=38921 cell_area_um2=10032 wire_length_um=6.1894e+05 power_mw=69.108 period_ns=1
    SIGNOFF PASS nisqually_ptd_40core: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check ran beside the current locked files (7 of 7 unchanged, the derivative's locked limits included). The
frozen check held the ports and the pin order to release 2.1's
final layout; the pins' shapes and the outline are the derivative's own.

Not run or open
---------------

* DRC over the die: the sign-off's own draw (75 of 361 windows) and the ten further draws on the release layout
  passed and cover 234 windows; most were run beside the record and release runs, not on a quiet machine
  (``runs/drc_seeds.rst``). Of the 127 windows not drawn, 79 are at least half under the SRAM macros.
* Two of lane 0's return-stack macro pins are the latest capture sinks of clk_core (324.9 and 323.5 ps, 2.0 ps after
  the latest register), which the plan meant to avoid; 25 ps under the limit.
* Hold at FF is +3.3 ps at sign-off, on top of the 8 ps hold uncertainty (release 2.1: +4.1 ps); setup at SS is +20.8
  ps (release 2.1: +25.2 ps).
* The two lane survivors' proofs take the lane at its default of 16 cores per lane.
* Counts above 20 per lane leave the upper cores without a return stack, and nothing stops such a build at
  elaboration; a copy at 24 per lane fails the returns test.
* The elastic buffer's write clocks are the latest clk_rx sinks in capture, 85 ps under the limit.
* The ideal-ramp runs that told interpolation from the pin wire used a copy of the comparison's session that is not
  kept; their figures are those above.
