Release 1.2
===========

Release 1.2 counts every configuration write that the block ignores in discarded_words (Interface specification,
Configuration). It is a fix in metal only on the layout of release 1.1, made on five of its spare cells, and derived
beforehand in the Specification (Changes after tape-out, Release 1.2). The RTL, the model and the testbench of the
checkout stay those of release 1.1; the change is ``eco/release_1_2.patch``, which make applies to a copy in
``build/eco1/src``.

Run release_1_2 is the release sign-off of commit 4e04d16. A clean clone of commit a4bc332 built every layout file
with make (synthesis to the release 1.1 GDS, the patched copy, its synthesis and the ECO stages to the ECO's GDS, 10.5
minutes), was fast-forwarded to 4e04d16, which adds only the record's rows of ``runs/signoff.csv`` and README text,
and then ran ``make signoff SIGNOFF_ARGS=--release``, which rebuilt nothing. That ran every own check of release 1.1's
layout and ``signoff run signoff/nisqually_ptd.toml -j 8 --release``, then every own check of the ECO's layout with
the ECO's own and ``signoff run signoff/nisqually_ptd_eco1.toml -j 8 --release``. Its verdict lines were::

    SIGNOFF PASS nisqually_ptd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nisqually_ptd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

and make ended with exit status 0 after 125 minutes, on cores that ten DRC draws and a CI run shared. Every own check
passed on both layouts, and each record check compared 18 figures with ``runs/signoff.csv`` and passed 18 of 18. The
release 1.1 routed and filled DEF that it rebuilt is the same, byte for byte, as that of run
release_1_1 (MD5 f12feffe6ac77923d4e72e05673b3b18), and the ECO's DEF is the same as that of run record_1_2 (MD5
ebf63a2e149023f8d782f7de7f8f923f). Run record_1_2 ran ``signoff run signoff/nisqually_ptd_eco1.toml --record -j 8`` on
the working tree's build of that layout, gave SIGNOFF PASS with 29 checks passed in 51 minutes, and wrote the 16
figures of nisqually_ptd_eco1 into ``runs/signoff.csv``. Figures on macro paths rest on the typical-only SRAM views and
are estimates.

The patch
---------

The dispatcher gains one term, and the counter counts it beside the discarded trace words:

.. code-block:: verilog

    wire       config_global = in_data[7:2] == 6'd0;
    wire config_ignored   = word_present & is_config & ~config_global & ~config_decode;
    if ((trace_discard || config_ignored) && discarded_count != {32{1'b1}}) begin

The model counts a decode_control write with a core tag of 2C or above and a write to any other unknown address in its
discarded words. The bench gains the directed test ``ignored`` (seed 21 in the sign-off's list): unknown addresses
(8'h04, 8'h0F, 8'h11, 8'hFF and five more), every global address, decode_control for tags 2C, 2C+1, 62 and 63, valid
decode_control on the first and last core, held and replaced decode_control writes with their cores' queues full, six
ignored writes back to back, an ignored write followed directly by a status request, and trace discards between ignored
writes. Each case checks the exact discarded_words of a status record, and the port order is checked on the clk_rx
edges at which the words went in. A bench failure now ends the run with a non-zero exit status. Saturation is not
tested: the bench would have to preset the counter inside the design, which the bench rules exclude.

``make eco-bench`` passes the test on the patched RTL (7 checks, 442 output records, 552 port words). ``make
eco-bench-release-1-1`` runs it on the release 1.1 RTL and must fail, and it does::

    BENCH FAIL unknown addresses: discarded_words 0, expected 9 (at 361.3 ns, core edge 288)

The returns test also runs its 65 pushes and 65 pops for the last tag, see Mutants below.

Finding the change
------------------

``make eco-compare`` compares the synthesis of the patched RTL with that of release 1.1 by random-pattern signatures
(65,536 patterns, half of them biased towards ones or zeros per bus). The next state of 32 of the 13,453 registers and
clock-gate enables differs, the 32 bits of u_dispatch.discarded_count, and no other. The changed cone in the patched
synthesis is 109 gates, most of them the counter's increment logic that synthesis rebuilt around the new enable. Its
inputs are release 1.1 nets: the address bits of u_elastic.word_data, the configuration decode, the counter's bits and
the core-enable select. The fix does not copy the rebuilt increment. It keeps release 1.1's counter and adds the term to
its enable, which takes five gates (Specification, Changes after tape-out). ``make eco-compare`` also holds the ECO's
netlist to the patched synthesis (all 13,453 next states equal) and ``make eco-compare-test`` shows that check refusing
release 1.1's synthesis. Equal signatures are evidence only; the proofs are the sign-off's equiv and ``make
eco-equivalence``.

Spares used
-----------

Each gate took the nearest free spare of its kind to the cells that it joins (``flow/eco_spares.tcl``, from the spare
plan of placement):

======================== ============= ======= ============================== ===========================================
Instance                 Cell          Cluster Function                       Pins
======================== ============= ======= ============================== ===========================================
spare_x3_y13_and2        AND2x2        x3_y13  address bits 3:2 zero          A _011138_, B _011139_, Y eco_address_low_zero
spare_x3_y13_aoi21       AOI21x1       x3_y13  no register at the address     A1 eco_address_low_zero, A2 _018398_,
                                                                              B _018361_, Y eco_address_unclaimed
spare_x9_y13_and2        AND2x2        x9_y13  ignored configuration write    A _018359_, B eco_address_unclaimed,
                                                                              Y eco_config_ignored
spare_x9_y13_aoi21       AOI21x1       x9_y13  inverted count enable          A1 eco_config_ignored, A2 _021334_,
                                                                              B _021336_, Y eco_discard_count_n
spare_x9_y13_inv         INVx2         x9_y13  count enable                   A eco_discard_count_n, Y eco_discard_count
======================== ============= ======= ============================== ===========================================

All cells are the LVT spares; the list is ``build/eco1/spares_used.csv``, and the hand-off's spare-cell list marks
them. ``make check-spares LAYOUT_SET=eco1`` holds the five to that list and the other 905 to their ties (``5 used by
the fix, 905 still tied``), and ``make check-spares-eco-test`` shows it refusing spare_x3_y13_and2/A put back on its tie
net and spare_x14_y10_nor2/A taken off its own.

Nets rerouted and masks
-----------------------

Fourteen nets were routed again, as the Specification bounds them: the five new nets, the six tapped nets (_011138_,
_011139_, _018398_, _018359_, _018361_, _021334_), the old enable _021336_, whose five loads moved to
eco_discard_count, and the tie nets spare_x3_y13_low and spare_x9_y13_low. They were routed in a copy of the layout in
which every other net's 608,965 segments, 678,339 vias and 97,255 patches stood as special wiring, so that the router
could not move them, and their new wiring was spliced back. The router left 0 violations, with 244 um of wire (100 um on
M2, 85 on M3, 58 on M4) and 201 vias. The net from x3_y13 to x9_y13 goes round the north edge of the return-stack macro
between the clusters, since it keeps to M4 and below. The layout's wire length grew from 569,799 to 569,970 um and its
vias from 678,484 to 678,540.

The masks that change are M1, V1, M2, V2, M3, V3 and M4. M1 and V1 lose the old pin access and tie links and gain the
new pin access, M2 to M4 carry the new wiring. The sign-off's frozen check holds V4, M5 to M9, V5 to V9 and Pad
unchanged, with the base layers (cells and fill), placement, clock tree, ports, pins, pin order and outline: 19 of 19
items, cells_added, cells_removed, cells_resized and cells_moved 0, nets_rerouted 14, all within the configuration's
goals.

The changed paths
-----------------

Worst slack through each net, from the ECO stage's timer with the extracted wires (release 1.1's database before, the
ECO's after):

========================================= ============= ============= ============= =============
Path through                              Setup SS      Setup FF      Hold SS       Hold FF
========================================= ============= ============= ============= =============
Release 1.1 enable _021336_, before       +254.1 ps     +707.6 ps     +201.8 ps     +95.0 ps
Release 1.1 enable _021336_, after        +232.9 ps     +695.7 ps     +218.3 ps     +103.4 ps
New enable eco_discard_count              +200.8 ps     +695.7 ps     +192.2 ps     +93.9 ps
Configuration valid _018359_, before      +400.9 ps     +799.0 ps     +147.3 ps     +68.6 ps
Configuration valid _018359_, after       +200.8 ps     +701.6 ps     +196.5 ps     +90.9 ps
========================================= ============= ============= ============= =============

Every path ends at a bit of discarded_count but the hold paths of _018359_, which end at u_config.status_pulse. The
Specification's estimate from release 1.1's arrivals was about 200 ps left on the old enable path and about 208 ps on
the new one. The old path kept 232.9 ps, since the AND3 now drives one pin instead of five, and the new one 200.8 ps, 7 ps
under the estimate: the route round the macro is about 74 um against the 47 um taken. Hold rose on every changed path,
and the layout's worst slacks are those of release 1.1.

Before and after
----------------

Sign-off figures are those of the reports (runs release_1_1 and release_1_2), the others those of the own checks on
the same layouts.

=========================================== ======================== ========================
Figure                                      Release 1.1              Release 1.2
=========================================== ======================== ========================
Setup at SS, func / capture / shift         +98.5 / +98.5 /          +98.5 / +98.5 /
                                            +906.1 ps                +906.0 ps
Setup at FF, func / capture / shift         +331.3 / +330.7 /        +331.3 / +330.7 /
                                            +1,075.9 ps              +1,075.8 ps
Hold at SS, func and capture / shift        +20.4 / +18.2 ps         +20.4 / +18.2 ps
Hold at FF, every mode                      +4.8 ps                  +4.8 ps
Insertion, clk_core func / shift / capture  296.8 / 315.1 /          296.8 / 315.1 /
(own clock report, SS; shift is scan_clk)   331.1 ps                 331.1 ps
Insertion, clk_rx func / capture            271.4 / 289.1 ps         271.4 / 289.1 ps
Skew, own report, every domain and mode     49.6 ps at most          49.6 ps at most
Skew, sign-off's measure                    64.7 ps                  64.7 ps
Clock-path slew, SS / FF                    44.2 / 35.0 ps           44.2 / 35.0 ps
Port skew, sign-off                         20.3 ps                  20.3 ps
SLVT share                                  4.9%                     4.9%
Static IR drop                              1.20% (8.41 mV)          1.20% (8.41 mV)
Chains, scan shift simulation               32 of 417 and 418, pass  32 of 417 and 418, pass
OCC simulations, zero delay and SS / FF     pass                     pass
Placed cells, spares, hold buffers          52,592, 910, 1,454       52,592, 910 (5 used), 1,454
Power, typical corner, workload             86.09 mW                 86.07 mW
Wire length, vias                           569,799 um, 678,484      569,970 um, 678,540
Router and DRC violations                   0                        0
Coverage, lines / branches                  99.88% / 99.50%          99.88% / 99.50%
Release run time                            68 min (shared cores)    136 min for both (shared)
=========================================== ======================== ========================

The power moved by 0.02 mW. The five gates add their leakage and the switching that their inputs bring, and the
changed nets their new wire; the sign-off's workload is a new simulation of the patched netlist, so its activity
differs a little as well.

Mutants
-------

The sign-off draws the mutants from the RTL, and the patched RTL gave a new draw. Run record_1_2, on the bench before the
change below, caught 90% in both classes (within the bars) and left five survivors. Three are the ones release 1.1
lists. Two were new:

- Bit 3 of the stack pointer of the last core in return stack 1, held at 1. No test took the last tag's stack beyond 8
  entries. The returns test now runs its 65 pushes and 65 pops for tag 12 and for the last tag, and a copy of the RTL
  with that mutant fails returns seeds 2 and 12 (``return stacks: tag 31: return record 1 is return tag 31 value 0x0,
  expected ... 0x650000000000003f``); all 12 bench runs pass on the patched RTL.
- Bit 2 of ``offset[14:12] + 3'd1`` in lane 0's slot placement, held at 0. It matters only for a two-slot target record
  at slot 3 or later, and a target record ends in the first bytes of its window, so at most two one-slot records come
  before it. A SAT proof with Yosys on a copy of the lane (an inductive invariant on the sync state and the buffer count,
  then the equality of the slots three cycles after any parse step) showed both versions equal, and a control copy with a
  wrong mask failed it. The proof holds the pipeline without stalls; that stalls only freeze the stage registers is
  argued, not proved, and the proof's scripts are not kept in the repository. The mutant stays a listed survivor.

In run release_1_2, with the strengthened returns test, the mutant check caught 93.3% in one class and 90% in the
other, and the survivors were 26 above and the three of release 1.1 (lane 0's continue_end[1], drop_count bit 26 and
write_defer), none in the changed logic.

DRC
---

Each sign-off run draws 73 of the die's 361 windows for the kit's DRC deck. ``make drc-seeds LAYOUT_SET=eco1`` ran
ten further draws (seeds 1 to 10) on the ECO's GDS, each with 0 violations (drc 3 of 3 items passed on every seed).
With the draw of the sign-off's own run they cover 233 of the 361 windows (73, then 45, 35, 20, 17, 13, 12, 6, 5, 4
and 3 new windows per draw); the sign-off's run draws the same windows in run record_1_2 and in the release run. The
clusters x3_y13 and x9_y13, the decode logic and the counter's enable lie in drawn windows, but four windows along the
north edge of the return-stack macro, where the net eco_address_unclaimed runs on M2 to M4, were drawn by no seed
(columns 5 to 7 of row 11, x 49 to 79 um and y 109 to 119 um, counted from the south-west in windows of 9.8 um, and
column 6 of row 10, where the net comes down the macro's east edge). There the router's own check of the
whole layout (0 violations in the ECO's final step) and the sign-off's routing check of the technology LEF's rules
stand in for the deck.

Sign-off report
---------------

The release sign-off of the ECO's configuration (``build/signoff/nisqually_ptd_eco1``), with its times in seconds::

    PASS  frozen       19 of 19 items passed, 294 s
    PASS  equiv        6 of 6 items passed, 393 s
    PASS  lvs          7 of 7 items passed, 432 s
    PASS  slack        63 of 63 items passed, 865 s
    PASS  bench        17 of 17 items passed, 890 s
    PASS  coverage     3 of 3 items passed, 893 s
    PASS  rtl          6 of 6 items passed, 1206 s
    PASS  routing      5 of 5 items passed, 1435 s
    PASS  ir           2 of 2 items passed, 1889 s
    PASS  gatesim      24 of 24 items passed, 2042 s
    PASS  drc          3 of 3 items passed, 2139 s
    PASS  mutants      2 of 2 items passed, 2444 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nisqually_ptd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals are the ECO's (cells_added, cells_removed, cells_resized and cells_moved 0, nets_rerouted 14 of at most 14)
and the specification's (port throughput, dropped words, die area). Equiv proves the ECO's netlist against the
synthesis of the patched RTL, and rtl against the patched Verilog. Own checks of the ECO's layout, from
``build/eco1/signoff_own``::

    PASS  check-final             PASS  handoff
    PASS  check-spares            PASS  compare-views
    PASS  clock-report            PASS  hold-report
    PASS  scan-enable-report      PASS  release-figures
    PASS  scan-chains             PASS  check-spares-eco-test
    PASS  scan-sim                PASS  eco-bench
    PASS  occ-sim                 PASS  eco-bench-release-1-1
    PASS  occ-sim-sdf             PASS  eco-compare
    PASS  reset-x-sim             PASS  eco-compare-test
                                  PASS  eco-equivalence

Not run or not checked
----------------------

- Saturation of discarded_words by ignored writes is not simulated (see The patch); the RTL uses the counter's existing
  saturation.
- The bench runs at CORES_PER_LANE = 16 only. The patch is written in the parameter like the rest of the RTL, and the
  ECO exists for 16 only.
- DRC covers the windows listed above, not the whole die.
