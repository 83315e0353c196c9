Releases 2.2 and 3.1: the repair of releases 2.1 and 3.0
=======================================================

Releases 2.2 and 3.1 are releases 2.1 and 3.0 with one RTL repair (``repair/rtl.patch``) and new layouts, signed off
again with the same locked limits. The repair mends four defects that input allowed by the Interface specification
showed, each with a test that fails on the RTL from before the repair, and the Specification (Resets) states the edge
of the reset assertion from the bounds that are timed. The Specification (Release 2.2 and 3.1) derives each change,
and the design review (Review of the repair) holds the defects and the review's findings on the planned repair.

Defects and the releases that carry them
----------------------------------------

``make repair-bench-fail`` ran the four new tests alone on the RTL of each earlier release, with release 2.2's bench
and model, at the release's clock (1.25 ns for releases 1.1 and 1.2, 1.0 ns for the others). Each test failed on each
of them with its own line, so every release from 1.0 carries all four defects (release 1.0 has release 1.1's RTL).

.. list-table::
   :header-rows: 1

   * - Test
     - Failure on release 2.1's RTL (release 3.0's alike)
   * - dense_pause
     - dropped_words 8 in the status record taken at cycle 2084 of the load (100-cycle pauses every 1,800 cycles)
   * - return_wait
     - tag 5: no return record offered within 100 cycles after the records at edges m + 1 to m + 3 were taken
   * - reenable
     - case 1: tag 29 record 2 is target tag 29 size 4 base_lost 0 value 0x0022112d82028202, expected sync tag 29
   * - status_pair
     - two requests 2 clk_rx cycles apart gave 1 status record with rec_ready rising 0 clk_core cycles after the second

The repaired RTL passes all four, and dense_pause also at 1.25 ns with 100-cycle and 200-cycle pauses, at 16 and at
20 cores per lane.

How the repair was reached
--------------------------

The planned repair blocked buffer reads and the bypass for two cycles after each pop. The review showed that this
costs three output slots per pop, so dense trace at 800 MHz dropped words with no pause at all; the first RTL already
counted the records ahead of the pop instead. A read beside the push that empties the return queue was still needed:
without it the bench's dense_pause with 200-cycle pauses dropped words at 1.25 ns at about cycle 7,000.

A variant that wrote into the buffer only under queue pressure, so that records waited in the packers while a backlog
drained, cut the buffer's macro accesses on the workload, but it let the lanes stand until a queue was half full and
dropped 31 words at 1.25 ns with 200-cycle pauses (status record at cycle 6,998). The released RTL writes beside every
read in the other bank.

.. list-table::
   :header-rows: 1

   * - Layout run
     - Change
     - Result
   * - 2_2_first, 3_1_first
     - first RTL (window count, read wins a bank conflict)
     - 2.2: sign-off setup +33.6 ps, hold at FF +4.3 ps; 3.1: +26.4 and +4.0; workload power of 2.2 69.31 mW;
       release 2.2's first ECO layout had a clock pin at 58.3 ps until release 3.0's far-load rule was applied to it
   * - 2_2_pressure
     - write only under pressure, read beside the last return push
     - the first ECO stage stopped on a macro gate that the register-gate step tried to raise (the ECO run does not
       know the tree stage's list of macro gates); dense_pause failed at 1.25 ns
   * - 2_2_banked, 3_1_banked
     - write beside every read, read beside the last return push
     - 2.2: sign-off setup +13.7 ps on lane 0's control to a packer slot gate raised to ICGx8DC by the far-load rule;
       the release run's floorplan check failed: 52.6% at the floorplan against 52 +/- 0.5 points in the fixed outline
   * - 2_2_release, 3_1_release
     - the last push found from the count, no per-core restart flag
     - 46,102 synthesized cells (47,227 before), 52.47% at the floorplan; routed setup +29.3 ps in the layout's own
       constraints; 3.1's first ECO stage stopped on a macro gate above a moved feed buffer, which the far-load step now
       leaves at its size

The reset assertion
-------------------

A trial bound from rst_core_n through the synchronizer's set arc to the registers behind rec_valid and cap_out_ctrl
(``set_max_delay -through`` the synchronizer's QN) was run through the early sign-off on release 1.2's layout: the
exception matched no path in any mode, because the timer does not time through preset and clear arcs. OpenSTA times
the path only with its preset and clear arcs enabled (about 330 ps on the synthesized netlist of release 2.2), which
the sign-off does not do. The Specification (Resets) therefore states the edge from the bounds that are timed, and the
constraints keep their bound of one period from the pin to the synchronizer.

Sign-off
--------

Both layouts were built on a clean checkout beside the current locked files, and every own check passed on each
(runs release_2_2b for release 2.2, and the own checks of the derivative at commit 25c7c36 on the same layout, DEF
MD5 3686b340217cc7b6cf1397ed8eaa4a64). The sign-off refuses ``--release`` with ``--record`` in one run, so the record
rows came from runs of their own:

::

    record_2_2:  figures: ... power_mw=68.291 period_ns=1 setup_slack_ns=0.037184 hold_slack_ns=0.003979 ...
                 SIGNOFF PASS nisqually_ptd_1ghz_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    record_3_1:  figures: ... die_area_um2=39124 ... power_mw=72.656 period_ns=1 setup_slack_ns=0.020845 hold_slack_ns=0.004297 ...
                 SIGNOFF PASS nisqually_ptd_40core: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run record_2_2's mutant draw left lane 1's update_step mutant (advance & e_valid held at 1), which returns seed 5 had
caught since release 2.0; a copy of the repaired RTL with that mutant in lane 1 passes returns seed 5 and fails
returns seeds 21 and 22, workload seeds 12 and 13 and overload seeds 1 and 13, each on a context record's changed bit.
Release 2.2's bench runs returns seed 21 in place of seed 5 from commit 189c85e on. Run release_2_2c signs off release
2.2 with it (Status in the README).

The two lane survivors that make proves on release 2.0's lane were proved again by hand on release 2.2's repaired lane:
``make mutant-proof MUTANT_PROOF_RTL=build/1ghz_lp/src/rtl/ptd_lane.v`` (continue_end[1]: proof PASS, control FAIL),
and the slot-placement proof with copies made from the repaired lane (proof PASS by induction in 178 s, control FAIL in
the base case in 81 s). Neither was run on release 3.1's lane at 20 cores per lane, and the saturation proof was not
run on the repaired dispatcher.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
     - Release 3.0
     - Release 3.1
   * - Setup at SS, func and capture (ps)
     - +25.2
     - +37.2
     - +20.8
     - +20.8
   * - Hold at FF / SS (ps)
     - +4.1 / +20.8
     - +4.0 / +19.8
     - +3.3 / +20.1
     - +4.3 / +16.2
   * - Capture insertion, own skew, sign-off skew (ps)
     - 342.4, 58.8, 63.0
     - 333.3, 51.3, 62.3
     - 324.9, 46.2, 55.3
     - 325.4, 55.8, 73.6
   * - Workload power (mW)
     - 64.24
     - 68.29
     - 69.11
     - 72.66
   * - Logic cells, hold buffers
     - 54,310, 1,820
     - 54,395, 1,942
     - 58,113, 2,061
     - 57,043, 1,797
   * - Mutants, all / control class
     - 93.3% / 90%
     - 93.3% / 90%
     - 93.3% / 90%
     - 96.7% / 90%
