Releases 2.3 and 3.2: the return window mended
==============================================

Releases 2.3 and 3.2 are releases 2.2 and 3.1 with one RTL change (``repair/window.patch``) made on their layouts by a
metal-only ECO, and signed off again with the same locked limits. The Specification (Release 2.3 and 3.2) describes
the change, and the design review (Review of the return window mend) holds the case.

The defect
----------

In releases 2.2 and 3.1 the select of the return window's count was a register, ``window_open``, set by a pop mark or
a pop record in the cycle before. A pop marked two cycles after another therefore read the earlier pop's count, which
only grows, so with a pop every second cycle the count reached three and stayed there, and neither the bypass nor a
buffer read let a trace record into the output stage. The new test pop_pairs shows it in its first pattern on both
releases' RTL (``make window-bench-release``)::

    pop_pairs: pops 2 cycles apart on tag 17 and light trace on tags 4 and 9: pop latency up to 3 edges, 3 at an idle output; dropped_words 1151, 1203 port words
    BENCH FAIL pop_pairs: trace words dropped with pops 2 cycles apart on tag 17 and light trace on tags 4 and 9 (at 4205.2 ns, core edge 4204)

Release 3.1's RTL drops 1,159 words there. Run alone, pattern by pattern, release 2.2's RTL also drops 508 of 600
words when one core pushes and pops at every edge beside its own trace, and 484 with gaps of 1 to 3 cycles; pops every
3 or 4 cycles, gaps of 1 to 9, runs on consecutive edges and pops during a drain drop nothing. Release 2.1's RTL, which
has no window, drops nothing in any pattern and fails only the last, with 4 records sent ahead of a return.

How the mend was reached
------------------------

The first mend kept a count for each pop with a select of ``!pop_marked | (return_valid & ahead_count == 3)``. Built
from three spare cells (NAND2, NOR2, AOI21) on release 2.2's layout, it put the pop mark's logic in front of the
select, and the worst setup path through it came to -6.2 ps by the flow's timer (against +115.5 ps through
``window_open`` before). Working the cases again showed that a pop marked in the second cycle of the one before needs
no count of its own: the stage holds three records only when no record can enter, and in its second cycle the earlier
record waits in the return queue. So the select became ``return_valid`` alone, which both layouts already carry in
inverted form near the window logic, and the ECO moves four pins and no cell.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - eco_held_count (scratch)
     - count per pop, select from the pop mark, three spare cells on release 2.2's layout
     - 0 routing violations; setup through the new select -6.2 ps by the flow's timer; not kept
   * - eco_rv_2_3, eco_rv_3_2
     - select return_valid; window_open's readers moved to the net of !return_valid
     - 2 nets routed again, 0 violations; through the new net +47.2 ps (2.3) and +40.0 ps (3.2); whole layout 29.3 / 19.9
       / 5.0 ps and 8.7 / 14.9 / 5.4 ps (setup SS, hold SS, hold FF), as before the ECO; eqcheck EQUIVALENT
   * - trial_2_3, trial_3_2
     - sign-off of the ECO layouts with a fresh synthesis of the patched RTL as the netlist
     - SIGNOFF PASS 30 each; synthesized cells 46,684 for release 2.3 against 46,080; release 2.3's control draw kept lane
       1's update_step mutant, release 3.2's draw lane 0's packer slot mutant
   * - synth_eco
     - the ECO's pin moves on release 2.2's and 3.1's synthesized netlists as the releases' netlists
     - equiv 6 of 6 on both; synthesized cells 46,080 and 49,011
   * - bench_2_3
     - pop_pairs in the returns runs; returns seed 13 in place of seed 21
     - a copy of the RTL with the update_step mutant fails returns seed 13 (a context record's changed bit); seeds 1 to 12
       and 14 to 30 of returns miss it

Layout figures
--------------

The layouts before the ECO rebuild byte for byte as released (release 2.2's DEF MD5 b51ca0ae, release 3.1's
3686b340), and the ECO layouts are 423e478b (release 2.3) and 02727283 (release 3.2). From the flow's final step::

    eco: through _014908_, max at ss, worst slack 47.2 ps
    eco: setup at ss, worst slack 29.3 ps
    eco: hold at ss, worst slack 19.9 ps
    eco: hold at ff, worst slack 5.0 ps

Release runs
------------

Run release_2_3: a clean checkout of commit db76f38 beside the current locked files, ``make signoff SIGNOFF_SETS=1ghz_lp
SIGNOFF_ARGS=--release``, 96 minutes beside the CI dry run and release 3.2's run. Every own check passed (29), and the
sign-off's last lines were::

    figures: bench_port_gbps=5 bench_dropped_words=0 bench_cycles=20480 synth_cells=46080 die_area_um2=35000 core_area_um2=34196 cell_area_um2=9352.4 wire_length_um=5.6075e+05 power_mw=68.291 period_ns=1 setup_slack_ns=0.037184 hold_slack_ns=0.003979 ...
    SIGNOFF PASS nisqually_ptd_1ghz_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its mutant draws scored 93.3% and 90%, with lane 1's update_step mutant caught by returns seed 13.

Run release_3_2: a clean checkout of commit 01f1889 beside the current locked files, ``make signoff SIGNOFF_SETS=40core
SIGNOFF_ARGS=--release``, 88 minutes beside release 2.3's run. Every own check passed (29), and the sign-off's last
lines were::

    figures: bench_port_gbps=5 bench_dropped_words=0 bench_cycles=20480 synth_cells=49011 die_area_um2=39124 core_area_um2=38273 cell_area_um2=9994.1 wire_length_um=5.774e+05 power_mw=72.656 period_ns=1 setup_slack_ns=0.020845 hold_slack_ns=0.004297 ...
    SIGNOFF PASS nisqually_ptd_40core: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its mutant draws scored 93.3% and 90%; lane 0's packer slot mutant survived, as in the trial.

Release 2.3 against release 2.2 (run record_2_2), and release 3.2 against release 3.1 (run record_3_1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
     - Release 3.1
     - Release 3.2
   * - Setup at SS / hold at FF (ps)
     - +37.2 / +3.98
     - +37.2 / +3.98
     - +20.8 / +4.30
     - +20.8 / +4.30
   * - Workload power (mW)
     - 68.29
     - 68.29
     - 72.66
     - 72.66
   * - Wire length (um)
     - 560,746
     - 560,750
     - 577,384
     - 577,396
   * - Cells added, moved, resized; nets routed again
     - new layout
     - 0, 0, 0; 2
     - new layout
     - 0, 0, 0; 2
   * - Mutant draws, all / control
     - 93.3% / 90%
     - 93.3% / 90%
     - 96.7% / 90%
     - 93.3% / 90%

The record rows of both configurations come from their record runs on the release layouts, after the release runs:
run record_3_2 (``signoff run signoff/nisqually_ptd_40core.toml --record`` on run release_3_2b's checkout brought to
commit 8024bc5, 44 minutes) and run record_2_3 (the same for ``nisqually_ptd_1ghz_lp`` on a clean checkout of commit
8024bc5, whose make built release 2.2's layout b51ca0ae and the ECO layout 423e478b again in 6 minutes; 40 minutes).
Both gave SIGNOFF PASS, 29 passed, the record check not applicable while recording. Against the rows of runs record_2_2
and record_3_1 only the wire length (560,750 and 577,396 um) and the fourth decimal of the power (68.2909 and 72.6564
mW) changed.

Release 3.2's packer slot survivor
----------------------------------

Release 3.2's draw keeps lane 0's packer slot mutant (bit 2 of ``offset[14:12] + 3'd1`` held at 0 in the slot
placement of ``ptd_lane.v``), which release 3.1's draw does not count. Runs on 2026-12-27:

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
     - Result
   * - mut28_rtl_3_1, mut28_rtl_3_2
     - copies of release 3.1's and 3.2's RTL with the mutation on all five slots and a print where it could act (event
       record wide at slot offset 3 or more), each against its own release's bench, all twelve runs of its design file
     - all 24 runs pass; the print never fires, so no run reaches the state that the mutation changes
   * - mutants_3_1
     - ``signoff run signoff/nisqually_ptd_40core.toml --only design,bench,mutants`` on a worktree of commit
       5d6d51f with an empty build folder (release 3.1's sources)
     - 96.7% and 90%; mutant 28 is the same mutation, marked equivalent by the sign-off's proof ("3 others proved
       equivalent"), and another was drawn for it
   * - mutants_3_2, mutants_3_2_patience
     - the same on release 3.2's sources, once as configured and once from a scratch configuration with patience = 3
     - 93.3% and 90% both times; mutant 28 survived, its proof log empty in both, so patience does not reach that proof
   * - derivative_slot_proof
     - ``make derivative-slot-proof``: the slot proof of ``make slot-mutant-proof`` on release 3.2's lane at 20 cores per
       lane, the miter at 20 (queue_ready 20 bits wide in the proof's model)
     - proof PASS by k-induction in 269 s, control (bit 1 held at 0) FAIL in the base case in 96 s

The mutant is equivalent, on release 3.2's lane as on release 2.0's, so no bench can catch it, and release 3.2's draw
counts it only because the sign-off's proof of it ended without a verdict. ``make derivative-slot-proof`` is one of
the derivative's own checks from commit 6ccb96a on; run release_3_2 predates it.

Run release_3_2b: a clean checkout of commit c6597ef beside the current locked files, ``make signoff
SIGNOFF_SETS=40core SIGNOFF_ARGS=--release``, 99 minutes beside the CI dry run below. make built release 3.1's layout
(3686b340) and the ECO on it (02727283) again, every own check passed (30, ``derivative-slot-proof`` among them: proof
PASS, control FAIL), and the sign-off's last line was::

    SIGNOFF PASS nisqually_ptd_40core: 30 passed; not applicable: antenna, rebuilt, levels, faults

with every figure as on run release_3_2: setup +20.8 ps, hold at FF +4.30 ps, 72.66 mW, IR drop 1.12%, wire length
577,396 um, mutants 93.3% and 90% ("28 of 30 caught (2 others proved equivalent, 1 set aside)").

Landing
-------

The first landing of this work (commit db04fad) failed CI in one job, repair_bench: the build of pop_pairs' bench on
release 2.2's RTL stopped with ``fatal error: cannot write PCH file: No space left on device``, and the job failed, as
a build that can't run must. The machine's disk had filled with build folders of earlier runs; they were removed. The
other eleven jobs passed.

CI dry run of commit 8024bc5, which adds the job slot_proofs: a clean checkout beside the current locked files, an
empty HOME, ``bash .ci/run`` at the lowest priority beside run release_3_2b: 13 passed, 0 failed, in 48 minutes. Its
slot_proofs job: the proof on release 2.0's lane PASS in 245 s with its control FAIL in 135 s, on release 3.2's lane
PASS in 273 s with its control FAIL in 98 s.

