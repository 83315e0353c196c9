First whole sign-off
====================

This run took the full-size design from synthesis to GDS and through the whole sign-off in func, shift and capture, from
``make signoff``: the project's own checks of the final layout, then ``signoff run signoff/nisqually_ptd.toml``. The RTL is
the frozen one (commit 01eee95). The layout comes from the flow at commit 10faf48, with the clock tree held to 45 ps of slew
and the ECO stage for the last hold ends, and the passing run used the bench of commit ee3c5da. Every figure below on a
macro path rests on the typical-only SRAM views.

The first sign-off pass failed in crossings, electrical, gatesim and record, and the own clock report and the flow's hold
timing showed two more misses on later layouts. The flow and the constraints mend all of them but one: the bench's occ run on
the final netlist, which comes from a bench check that the specification does not support (below). The sign-off's own record
of the figures is ``runs/signoff.csv``.

What the runs found
-------------------

**Router markers between stacked macros.** The 25 markers at the centre line came from the M4 obstructions of each stacked
pair, which stood 24 nm apart. The kit counts them as wide metal, which needs 72 nm to any M4 shape. The lower macro of each
pair now stands 96 nm lower, rounded down to its track grid, which leaves no room for a track between them. The router then
left no marker.

**Outline.** The core had been kept at least 3% taller than wide, so the utilization at the floorplan came to 50.7%. The
core now takes its height from 52% alone: 184.36 x 185.49 um (51.9%, aspect 1.006), die 186.516 x 187.650 um.

**Crossings.** The final netlist showed two paths from scan_in into the OCC programming flops, through their hold enable,
and the resets had no entry for capture mode. The programming flops are listed as static in func and capture, where scan_en
is 0 and the tester holds scan_in, and the reset entry covers capture too, since test mode has no reset bypass.

**Slew at hold buffers.** Ten weak delay cells into the elastic buffer's read address, each driving both register files,
reached 376 ps against the kit's limit of 320 ps. The routing stage now runs repair_design after its hold repair on the
global routes, which sized up 47 such drivers.

**OCC programming on the netlist.** The sign-off's simulation of the final netlist failed the bench's occ run: a count of 1
gave two capture pulses. Every scan link inverts, because the kit's scan flops have only QN, so bit 1 of each OCC loaded
inverted. The stitching now puts an inverter on the link from bit 0 to bit 1, so the bits shift as the RTL has them, and
the OCC netlist simulation (``make occ-sim``) passes every count on both OCCs.

**Insertion delay.** With the tree built to 60 ps of slew, the latest gated branch of clk_core reached 363.1 ps in capture,
over the 350 ps limit. Each gated branch has an ICG and two more buffer stages than its free neighbours, and a 19-register
leaf under a packer slot gate took 66 ps alone. At 45 ps every stage is quicker:

================================== ============ ============ ========== ================
Tree                               Capture max  Capture mean Skew       Setup at SS
                                   (ps)         (ps)         (ps)       (ps, flow)
================================== ============ ============ ========== ================
60 ps slew                         363.1        320.8        68.2       +43.5
60 ps slew, skew bound 40 ps       363.1        320.8        68.2       +43.5
60 ps slew, clusters of 16, 25 um  352.9        334.7        42.9       +77.0
45 ps slew                         341.2        307.7        49.4       +89.3
40 ps slew                         359.7        312.7        62.1       +58.0
================================== ============ ============ ========== ================

The skew bound built the same tree. At 40 ps one gated branch came out late again, so the run keeps 45 ps, for the same area.

**Hold after detailed routing.** On the extracted wires, hold at FF was -5.3 ps at two SRAM data inputs (the kit's 50 ps
hold time at the macro pins leaves the least room), though the global routes had left them 3 ps. The ECO stage
(``flow/eco.tcl``) reads the routed database and its parasitics, pads only the ends under 5 ps with delay cells, keeps every
other cell where it stands and routes again only the nets whose pins changed: 6 cells on 13 ends, hold at FF +5.2 ps in the
flow's timing and +4.3 ps at sign-off, setup unchanged, no router marker.

**The occ run after test mode.** On the netlist, shift mode loads every register from the chains, and the bench turned its
record monitor on after the capture pulses before the reset that the Interface specification (Modes) requires after test
mode. The monitor then took a record of chain data (``BENCH FAIL malformed slot 0``). The occ run now resets both domains as
soon as test mode ends and watches the output again from the first edge in reset. It still checks the clk_core pulses
through the capture-write bus, whose checks depend on no shifted state, and leaves the clk_rx pulse count to the OCC netlist
simulation. With that, gatesim passed 20 of 20 runs on both netlists, and coverage and mutants stayed as they were.

Own checks
----------

All passed on the final layout (``build/signoff_own/``):

========================= ======================================================================================
Check                     Result
========================= ======================================================================================
check-final               utilization at the floorplan 51.9%, core 184.36 x 185.49 um (1.006), SLVT 5.1%
                          (2,847 of 55,495 cells), 32 chains of 415 and 416, signals on M2 to M7
clock-report              insertion at most 341.2 ps (capture clk_core), skew at most 49.4 ps, every mode at SS
scan-chains               32 chains, 13,292 scan flops, chain 0: 165 clk_rx flops, the lockup latch, 251 clk_core
scan-sim                  every chain shifted through at 100 MHz with clk_core and clk_rx running, no bit wrong
occ-sim                   32 capture windows (4 phases, 2 OCCs, counts 0 to 3): exact pulses, none on the other
                          domain, none under 45% of the period, none in shift
reset-x-sim               rec_valid and cap_out_ctrl known from the first clk_core edge in reset, RTL and netlist
========================= ======================================================================================

Each of these checks was also seen to fail on a broken input (``make check-cells-test``, ``make netlist-sims-test``, and the
clock report at a 100 ps limit).

Sign-off
--------

The first whole run on this layout (41 minutes on 8 cores) failed in gatesim alone, on the occ run. With the bench's occ run
narrowed as above and nothing else changed, the second whole run from ``make signoff`` passed (38 minutes):

::

    PASS  bench        15 of 15 items passed, 148 s
    PASS  crossings    8 of 8 items passed, 233 s
    PASS  lvs          7 of 7 items passed, 543 s
    PASS  equiv        6 of 6 items passed, 613 s
    PASS  electrical   19 of 19 items passed, 790 s
    PASS  slack        63 of 63 items passed, 794 s
    PASS  gatesim      20 of 20 items passed, 1278 s
    PASS  routing      5 of 5 items passed, 1689 s
    PASS  ir           2 of 2 items passed, 1705 s
    PASS  drc          3 of 3 items passed, 1822 s
    PASS  mutants      2 of 2 items passed, 1975 s
    PASS  clocks       21 of 21 items passed, 2148 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=35000 core_area_um2=34196 cell_area_um2=9205.6 power_mw=85.759
             setup_slack_ns=0.10062 hold_slack_ns=0.0043
    SIGNOFF PASS nisqually_ptd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that did not apply: the configuration freezes nothing and lists no view to rebuild, no fault of the project's
own, and no hardened block, and ASAP7 has no antenna rules.

========================== =========================================================
Figure                     Value
========================== =========================================================
Setup slack at SS          +100.6 ps in func and capture, +895.5 ps in shift
Hold slack                 +4.3 ps at FF, +18.2 ps at SS, every mode
Clock latency, skew        306.8 ps mean at SS (capture clk_core), 50.1 ps skew
Port skew                  23.1 ps
Clock slew                 36.3 ps at most (typical corner)
Static IR drop             1.20% (8.4 mV), fed over the M8 pin shapes
Power                      85.8 mW (macros 68.5 mW by the specification's figures)
Placed cells               55,495, 58% utilization, 582.7 mm of signal wire
DRC                        0 rules beyond a stock block's, on 73 of 361 windows
Coverage                   99.75% of lines, 99.25% of branches
Mutants                    29 of 30, and 18 of 20 in control logic
========================== =========================================================

Not checked, or weak
--------------------

- The netlist simulations are zero delay. The sign-off's timing covers the delays of the chains and the OCCs.
- The SRAMs have typical views only, so every macro path is an estimate, and their GDS is empty (black boxes in DRC and LVS).
- DRC ran on 73 of 361 windows of the die, as the sign-off draws them.
- The static IR drop is fed over the block's M8 pin shapes, as the chip top will feed it. The drop in the top's grid
  comes on top.
- Hold at FF has 4.3 ps to spare at sign-off. A top that times the block flat may see less.
- The mutant survivors are those of the bench record (run bench): lane 0 continue_end[1], drop_count bit 26 and
  write_defer.
- The abstract LEF and the timing models (``make handoff``) were written after this run, from the same layout.
