Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it. Each finding below came with a failing case,
and each fix has a test or run that covers it. The second part holds cases found later, by reading the plan and the
requirements or by the testbench, and what became of each.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - The last IP had two writers, the lane's update and the pop. A later IP packet of the same core decoded against either
       the old base or the return target, depending on the image-walk block's latency.
     - high
     - Only IP packets write the last IP, in stream order. A pop delivers its target as the return record and leaves the
       last IP alone (Specification, Last IP and context).
     - Bench run returns: a return between a full IP and a compressed IP of one core, with the pop sent early and late,
       gives the same records, and every return is checked against the 7-edge bound at the port.
   * - A single-port output buffer drained a backlog at half a record per cycle, so after one rec_ready pause an ordinary mix
       at the full port rate never caught up and words were dropped.
     - high
     - FIFO with a flop bypass; while it holds a backlog the read has priority and the lanes stall.
     - Bench run workload (rec_ready pauses and a dense stretch): dropped_words is 0 and port_gbps is 5.000. Bench run
       queues: backlog drain with dense traffic and rec_ready pauses.
   * - Marks cannot be held off, so with rec_ready low a pop had nowhere to put its return record.
     - high
     - A return queue of 8 entries, with the integration rule that at most 8 pops are outstanding. A pop beyond it is
       dropped, counted and followed by an overflow record.
     - Bench run returns: rec_ready low for 1,000 cycles with a pop in every cycle.
   * - A reset of clk_rx alone cleared the Gray write pointer in one step, and a reset of clk_core alone let the rx port take
       words while the logic behind it was in reset.
     - high
     - No pointer is cleared by a reset directly; a request and acknowledge handshake clears both sides in order, and the
       minimum reset length covers it.
     - Bench run reset, twice (the second from a random start): each reset alone in mid-traffic, both together, at the
       minimum length, swept over the phases of a pointer transfer, and a word and a mark in the first cycles after each
       reset.
   * - The OCC's own clock gate had its test enable on scan_en, so in shift it passed the free-running clk_core with
       scan_clk.
     - high
     - The gate's enable is the pulse window ANDed with the inverse of scan_en, and its test enable is tied low inside the
       OCC, which is left off the scan-enable hookup.
     - Bench run occ, on the RTL and the netlists. The OCC netlist simulation (``make occ-sim``) shows no functional pulse
       on either root in shift, and the scan shift simulation (``make scan-sim``) shifts every chain with the functional
       clocks running.
   * - Fixed tag ranges put a small host's trace on one lane, which then dropped 36% of the words.
     - high
     - tag[0] picks the lane and tag[5:1] the core.
     - Bench run queues: tags 0 to 15 only at the full port rate, with no drop.
   * - An overflow record left ahead of the core's queued records, and the partial packet before a gap was joined to the
       next sync packet.
     - medium
     - Each queue entry has a kind; the word with the next sync packet is stored as a gap entry, and the lane discards the
       carry and queues the overflow record in order.
     - Bench run queues: one core at the full port rate overflows its queue in the middle of packets.
   * - A configuration write took effect at dispatch, ahead of up to about 500 cycles of queued words of that core.
     - medium
     - Per-core decode fields go through the core's queue; dispatch fields take effect at dispatch.
     - Bench run queues: decode_control between two words of a core with a deep queue.
   * - Back-to-back 3-byte IP packets end two packets in one window every third window, so a lane parsed only 3 bytes per
       cycle.
     - medium
     - Two IP packets that end in one window are merged in the same cycle with one write.
     - Bench run workload (dense stretch at the full port rate, no drop). Placed timing of the lane at SS (runs
       table).
   * - Capture-mode insertion was estimated at 377 ps, over the 350 ps limit.
     - medium
     - Trunk on M6 and M7 with double spacing (ASAP7 has no double-width wire there), the clk_core OCC at the die centre
       from the floorplan on, a BUFx24 at the pin and a BUFx16f near the OCC on a 0.16 um root wire, and a BUFx16f behind
       every clock gate (Specification, Clock tree).
     - The clock report (``make clock-report``) per domain and mode at SS on the routed layout: 341.2 ps with the trunk rule
       alone (run first_signoff), 323.6 ps at most and 41.3 ps of skew (run second_signoff).
   * - A pop on an empty stack read a never-written entry.
     - medium
     - A per-core count of valid entries; a pop on an empty stack gives an empty-stack record, and a push on a full stack
       overwrites the oldest entry.
     - Bench run returns: marks at the first edges after reset, and 65 pushes then 65 pops of one core.
   * - A lane read that waits behind a dispatcher write left about 2.85 GB/s per lane.
     - low
     - A one-word prefetch in each lane.
     - Bench run workload.

Findings on the 1 GHz grade
---------------------------

The plan's section on the 1 GHz grade of release 2.0 was reviewed against the budgets, each case worked at 1.0 ns from the
release records. Slack below is at SS for setup and at FF for hold, from run release_2_0.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - The setup rows and the retiming lever named only the lanes' parse. The packer (completion to decode_errors, 28
       levels) and the lanes' u_valid to the packer slots (26 levels) become about -110 and -100 ps at 1.0 ns, and
       useful skew can add only about 15 ps under the skew and insertion limits.
     - high
     - Packer rows in the budget table; retiming allowed in the lanes' parse, the packer and the path between them;
       useful skew dropped as a lever.
     - Placed and routed setup at SS with the worst paths of each run (runs, Closing the 1 GHz grade). The flow's repair
       closed it without retiming: the packer's completion path read -90 ps on the global routes of one run and is
       repaired there, and the sign-off's worst path is in lane 1's parse (e_long_valid to open_bits[8]), +29.6 ps. The
       locked bench runs on the grade's RTL, whose only change is the reset fix below.
   * - The fixed outline and 52% starting utilization leave about 190 um2 for netlist growth, and the floorplan sized
       the die from the synthesized area, so a netlist synthesized for speed would move the outline.
     - high
     - Die and core taken at release 1.2's coordinates; synthesis for area with the same script; speed bought after the
       floorplan by threshold swaps and sizing.
     - Floorplan check: 7,367 um2 of cells, 52.1% at the floorplan. Sign-off frozen check on outline, ports, pins and
       pin order against release 1.2's final layout: 4 of 4 items passed.
   * - The "left inside" figures left out the 38 ps uncertainty, and rec_ready ends at the output clock gates' enables,
       which need about 44 ps of ICG setup against an earlier gate clock.
     - medium
     - Table corrected (Specification, Release 2.0); rec_ready timed to the gate enables by the gates' own setup arcs.
     - Port-path slack per group in ``make release-figures``: rec_ready to registers +97.0 ps setup and +20.5 ps hold,
       to the clock-gate enables +83.3 and +56.1 ps; rec_valid and rec_data +178.8 and +33.5 ps; mark_* +79.9 and
       +39.3 ps.
   * - Lever 1 assumed a bus placement that the layout never had: placement put most bits of both stages in the south
       half, so moving the stages needs constraints on 528 registers, and cap_in then needs hold buffers at FF.
     - low
     - Two placement regions hold stage 1 to the north 16 um of the corridor and stage 2 to the south 16 um.
     - Known-risk figures: all 264 stage-1 flops in the north half and all 264 stage-2 flops in the south half; cap_in
       to stage 1 +101.6 ps, stage 1 to stage 2 +473.2 ps, stage 2 to cap_out +28.5 ps at SS; hold at FF +32.6 ps
       (cap_in) and +31.0 ps (cap_out).
   * - The crossing bounds kept their 1.25 ns values: bounds written as one core period were 1.25 periods at 1 GHz,
       and the Gray pointers' 1,000 ps bound equalled the new period.
     - low
     - Bounds derived again in the grade's own constraints (``constraints/1ghz``), 1,000 ps for one core period and
       800 ps for the Gray pointers; releases 1.1 and 1.2 keep theirs.
     - The sign-off's crossing and exception checks on the grade pass, and each exception's comment gives its 1 GHz
       figure.

Findings on release 2.1
-----------------------

The plan's section on power recovery at 1 GHz was reviewed against the budgets and at mode changes, from the release 2.0
record, the RTL, the clock-tree scripts and the kit's Liberty. Figures below are from run release_2_1.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - Each macro's clock gate beside the macro pin in place of a buffer. No ICG drives that pin over its feed (ICGx1
       about 325 ps of slew into 28 fF at SS); keeping the feed after the gate adds about 33 ps, makes the macro pins
       the latest sinks and takes about 20 ps of hold at the SRAM inputs at FF. The enables' setup was understated, and
       placement, with ideal clocks, sees none of the gate's lead.
     - high
     - The gate one level up the tree from the feed tap, driving the kept feed buffer and repeater, sized ICGx2 to
       ICGx5 by the flow; each enable given to placement with a -130 ps latency on the gate's clock pin.
     - Own clock report on the routed layout: insertion 342.4 ps at most, skew 58.8 ps, clock-path slew 44.1 ps at SS
       and 39.1 ps at FF, every macro pin named with its gate (ICGx2 to ICGx5). Gate enables at SS +70.6 ps at the
       least; hold at the macros' inputs at FF +17.1 ps at the least. The sign-off's slack in every mode passes. Two
       output-buffer macro pins are the latest capture sinks (342.4 and 337.2 ps), 7.6 ps under the limit, which the
       finding meant to avoid; listed in the README.
   * - The elastic buffer's saving was put at about 4 mW, but the workload fills every port cycle, so the register
       files' write clocks stay enabled and only the read side (62.5% of cycles) saves, about 2 mW.
     - low
     - Estimate corrected; the every-macro figure left to the measured output-buffer duty.
     - ``make power-report``: the register files drop from 11.53 to 9.46 mW (read clocks at 62.0% of their edges,
       write clocks at 99.3%); the output buffer's duty is 8.4%, and the workload takes 64.24 mW against 104.55.

Findings on release 3.0
-----------------------

The plan's section on the 40-core derivative was reviewed against the budgets, at the tag and queue limits and in
ordinary operation, from the RTL at 20 cores per lane, the locked bench and model, release 2.1's flow scripts and its
record. Figures below are from run release_3_0b.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - The locked model enables a tag from core_enable_low alone, while the RTL enables tag 32 + i by bit i of
       core_enable_high. With only the core count raised, the RTL decodes tags 32 to 39 and the model discards them,
       so every run fails at its first traffic. The bench's core masks are 32 bits, and it writes tags 32 to 62 as out
       of range.
     - high
     - The derivative's bench and model patch reads core_enable_high for tags 32 to 62, widens every core mask to 64
       bits and writes out-of-range tags as the core count plus an offset; no check removed.
     - ``make derivative-bench``: release 2.1's 12 runs at 40 cores and the tag run (tags 32 to 39 enabled, disabled
       and decoded, tags 40 and 62 discarded and counted, tag 63 configuration) pass. ``make
       derivative-bench-release-2-1``: the patched bench passes the same runs on release 2.1's RTL at 32 cores.
   * - Five return-stack macros and their channels west of the corridor need a core about 217 um wide, which misses
       52% or the aspect. East of the corridor, release 2.1's pin step and floorplan check, which take the corridor as
       the span from the easternmost stack to the westernmost output-buffer macro, see a negative span.
     - high
     - The fifth stack of each lane stands east of the corridor, clear of the output buffer; the pin step and the
       floorplan check find the corridor from its placement blockage.
     - ``make check-floorplan`` on the derivative: 52.0% at the floorplan, aspect 1.100, corridor x 99.96 to 121.67 um
       with no macro in it; ``make check-corridor-test`` shows a macro moved into the corridor refused. ``make
       derivative-pins-check``: 1,000 pins in release 2.1's order, edges and layers, with a swapped pair refused.
   * - Nothing set CORES_PER_LANE to 20: no synthesis script, make target or design file overrides it, so every
       build would have been the 16-core design.
     - medium
     - The derivative's RTL patch sets the top's default to 20 in its one hunk, and the bench checks its count against
       the RTL's at the port; the 24- and 32-core runs use copies outside the configuration.
     - Synthesis of the derivative: 14,545 registers and five stack macros per lane; the sign-off's equiv and rtl
       checks pass on the final netlist; ``make derivative-bench-count-test`` shows the 40-core bench refusing an RTL
       left at 16 per lane.
   * - The fallback for dropped words (256x64 reassembly banks) would still give 12 words per core, and its trigger
       would fire on the bench's deep-queue run, which asks 13 entries of a 12-word queue, a drop that the depth rule
       predicts.
     - medium
     - Only a drop on the workload or under a load that the Interface specification allows calls for the change; the
       held-lane stimulus is sized from the depth for C (11 entries at 12 words, 13 at 16).
     - The workload and queue runs at 40 cores give port_gbps 5.000 and dropped_words 0, as do the runs at 24 and 32
       cores, so the change was not made.

Later cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - A return record queued at the tail of a deep output buffer could never reach the head once the image-walk block,
       waiting for that return, stopped taking records, so both blocks hung.
     - high
     - Return records have their own queue, served ahead of the output buffer. The interface specification states that the
       image-walk block must take at most 3 records while it waits. That rule held only from the return's entry into the
       queue, about three edges after the mark, and up to six records could stand ahead of it until releases 2.2 and
       3.1 counted the records ahead from the mark (Review of the repair below).
     - Bench run returns: the walk side takes three records and then waits for the return. From releases 2.2 and 3.1
       the returns runs also run the test return_wait, which fails on release 2.1's and 3.0's RTL
       (``make repair-bench-release-2-1``, ``make repair-bench-release-3-0``).
   * - A reset of clk_rx alone changed live clk_core logic asynchronously through the request, so a read could be half done.
     - high
     - Each side sees the other's request only through two ordinary flops; reads continue until the clear.
     - Bench run reset: rx reset alone in mid-traffic, swept over the phases against clk_core.
   * - A per-core configuration write that met a full queue was dropped and never repeated.
     - medium
     - The write is held in a pending copy, the core goes out of sync, and the pending value is applied just ahead of the
       gap entry.
     - Bench run queues: decode_control writes that meet full queues.
   * - Draining the output buffer with read priority stalled the lanes for 100 cycles, so two busy cores overflowed their
       16-word queues although the buffer was not half full.
     - medium
     - The formatter's write wins whenever some core queue is more than half full. With a single-port buffer that halved
       its rate, so dense trace on two cores of each lane still lost words after one allowed pause. Releases 2.2 and
       3.1 bank the output buffer, so the write and the read go ahead together (Review of the repair below).
     - Bench run queues: two cores, one per lane, at 2.5 GB/s each, rec_ready low for 400 cycles, with no drop. From
       releases 2.2 and 3.1 the queues run also runs the test dense_pause, which fails on release 2.1's and 3.0's RTL.
   * - Dense trace at the full port rate (one output record per word) dropped words with rec_ready always high, because a
       record that lost its cycle to the return queue was written into the single-port output buffer and started a backlog
       that halved the output rate.
     - high
     - Such a record waits in its lane's packer while the output stage has room, and each lane's packer holds four records,
       so a lane keeps running while the other lane or a return takes the output for a cycle (with three, the lanes held
       in a quarter of the cycles and the port carried 0.84 records per cycle against a demand of 0.86). The interface
       specification states the pause rule that dense trace needs.
     - Bench run workload.
   * - On the stitched netlist every scan link inverts, since the kit's scan flops have only QN, so the second programming
       bit of each OCC loaded inverted: counts 0 and 1 gave two capture pulses, count 2 gave none and count 3 one. The
       bench's occ run passed on the RTL and failed in the sign-off's simulation of the final netlist.
     - high
     - The chain stitching puts an inverter on the link from bit 0 to bit 1 of each OCC, so the programming bits shift as
       the RTL and the Interface specification (Modes) have them. The integration notes give the programming table.
     - Bench run occ on the final netlist (sign-off gate simulation), and the OCC netlist simulation (``make occ-sim``),
       every count on both OCCs at full clock rates.
   * - The scan chains were stitched by location before the clock tree, so most links joined flops on different leaves,
       and hold repair also padded ends that met hold. The routed block had 5,025 hold buffers, 4,317 of them on scan
       links, against a plan of about 50,000 cells.
     - medium
     - The chains are stitched again on the tree, leaf by leaf and from the latest clock to the earliest, and hold repair
       pads only ends under its margin (Specification, Scan).
     - ``make hold-report`` on the final layout: 1,436 hold buffers, 499 on scan links (run second_signoff). The chain
       trace, the scan shift and OCC netlist simulations and the sign-off's gate simulation pass on the new order.
   * - The SRAM views are typical only, so their 50 ps hold time is not scaled to the fast corner, and an SRAM data input
       had the least hold at FF, 4.3 ps at sign-off.
     - medium
     - 12 ps more hold uncertainty at every SRAM clock pin in the flow (Specification, Clock tree).
     - Hold at FF at the SRAM inputs in the mode constraints on the extracted final layout: 17.3 ps at the least (run second_signoff).
   * - The clock-tree stage limits clock-path slew to 45 ps, but nothing measured it on the final layout, where 32 tree
       pins were over it at SS, up to 75.8 ps (run first_signoff).
     - medium
     - The clock report reads the slew at every pin of every tree at SS and FF in every mode and fails where one is over;
       drivers of clock nets over 40 ps on the estimate are sized up, and macro feeds stand halfway to their pins.
     - ``make clock-report`` (shown failing by ``make clock-report-test``): 43.4 ps at most at SS (run second_signoff).
   * - No mode times scan_en, since each holds it constant, but it must settle at every SE pin before the first capture
       pulse, the fourth functional edge after the OCC sees it low.
     - low
     - A budget derived in the Specification (Scan, Entry into capture), held by an own check.
     - ``make scan-enable-report`` (shown failing by ``make scan-enable-report-test``).
   * - The timing models' clock-to-output arcs leave out the 5% OCV derate that their setup and hold arcs include, so a
       top without the derate sees clock-to-output 25 to 31 ps short at SS.
     - medium
     - The hand-off SDCs carry the derate, and the integration notes tell the top to apply it.
     - ``make compare-views`` holds every arc of the six models to the block's own timing (shown failing by
       ``make compare-views-test``).
   * - The model comparison took the clock pin's earliest arrival from the capture side of the worst setup path, which in
       shift ends at a scan lock-up latch checked on the falling edge of scan_clk, so all 1,106 earliest clock-to-output
       arcs of the shift SS model failed by 2.0 to 2.5 ps although the model was right.
     - medium
     - The comparison reads the clock pin's rising edge from the launch side of register paths of that clock, and stops
       where a path starts anywhere else (commit 4a0bf9b).
     - ``make compare-views``: all six models within their bounds, shift SS worst +0.62 ps (run release_1_0).
   * - On release 3.0's first layout the cap_in pins' first cells stood 5 to 30 um from their pins, outside the stage 1
       region, and the timing models, which take that wire as a lumped pin load, drifted from the block with its
       length: cap_in_data[66] failed ``make compare-views`` by 0.03 ps (run release_3_0). Ideal-ramp runs showed
       interpolation adding at most 0.06 ps.
     - medium
     - The bus stage regions stop 4 um short of the corridor's ends and the bus port cells are held where placement puts
       them, beside their pins (Specification, Release 3.0, Bus port cells); the ECO stages' far-load rule that the new
       placement called for is in the Specification too.
     - ``make compare-views LAYOUT_SET=40core``: all six models within their bounds, the bus's worst arc at 0.45 of its
       bound, every cap_in first cell within 2.5 um of its pin (run release_3_0b).
   * - The sign-off's clock skew (62.4 ps) and the own clock report's (41.3 ps) disagreed, with no reason given.
     - low
     - No change to the design. The sign-off's clock arrivals on run second_signoff explain the difference: it counts the
       scan lock-up latch at its falling, active edge (328.1 ps in shift at SS, against 265.7 ps at the earliest flop), and
       the OCC's own window flops, which sit on the clk_core root ahead of the OCC (156.4 ps at FF in capture). Without the
       latch its largest spread is 55.2 ps (capture, FF); without the latch and the window flops it is 40.3 ps at most
       (SS), against 41.3 ps in the own report, which reads rising edges at SS and counts the SRAM clock pins too. All
       stay under the 80 ps limit per domain and mode.
     - Sign-off clock arrivals of every mode and corner, run second_signoff; the layout of run release_1_0 is the same.
   * - Spare-cell clusters fixed before global placement changed the whole placement. The packer slots' registers were
       split from their clock gates, and the routed tree gave 371.0 ps of insertion in capture, 79.8 ps of skew and
       89.9 ps of clock-path slew.
     - high
     - The clusters are fixed after global placement and before the chains are stitched, so that global placement is
       that of release 1.0 and legalization only makes room (Specification, Spare cells).
     - Run spares_first, then release_1_1: insertion 331.1 ps, skew 49.5 ps and clock slew 44.2 ps by the own clock
       report.
   * - A spare cell that moves, loses its tie or is dropped from its grid point leaves a later metal-only fix without
       the cell it was planned on, and no sign-off check names spare cells.
     - medium
     - The placement stage writes each cluster's place to a plan, an own check holds the final layout to it, and the
       hand-off set lists every spare.
     - ``make check-spares`` (shown failing by ``make check-spares-test``), run release_1_1.
   * - The first frozen table of the release 1.2 ECO listed the layers that the fix rewires (M1 to M4, V1 to V3) under
       layers. The sign-off holds every layer listed there unchanged, so all seven failed with the 14 changed nets.
     - medium
     - The table lists the layers that the fix leaves alone, V4 to M9 and Pad, and the configuration's comments name the
       rewired ones with the reason for each.
     - Sign-off frozen check of the ECO's layout: 19 of 19 items, nets_rerouted 14, no cell added, removed, resized or
       moved (run release_1_2).
   * - An incremental route of the ECO's nets on the whole database may move wires of untouched neighbours and of the
       clock trunks, which would change masks and nets that the fix does not need.
     - medium
     - The changed nets are routed in a copy in which every other net is special wiring, and only their new wires are
       spliced back (``flow/eco_hold_wires.py``, ``scripts/def_splice.py``).
     - Sign-off nets_rerouted is 14, the 14 nets that the ECO lists, and the layers from V4 up are unchanged (run
       release_1_2).
   * - The estimate of the fix's detour took the straight 47 um from cluster x3_y13 to x9_y13, but a return-stack macro
       stands between them, and the route keeps to M4 and below, so it goes round the macro's north edge.
     - low
     - No change. The path through the new gates keeps 200.8 ps of setup slack at SS, against about 208 ps estimated.
     - ECO stage timing report and the sign-off slack check (run release_1_2).
   * - A random-pattern comparison of the two syntheses with 16,384 patterns missed the top two bits of the saturating
       discarded_words counter, whose next state changes only when all bits below are 1.
     - low
     - The comparison biases half of its patterns towards ones or zeros per bus and runs 65,536 of them, which separate
       all 32 bits. Equal signatures are taken as evidence only; the proofs are the sign-off's equiv and ``make
       eco-equivalence``.
     - ``make eco-compare`` and ``make eco-compare-test`` (run release_1_2).
   * - The release 1.2 mutant draw left a mutant that holds bit 3 of the stack pointer of the last core in return
       stack 1 at 1. No test pushed the last tag's stack beyond 8 entries.
     - medium
     - The returns test's 65 pushes and 65 pops now run for tag 12 and for the last tag (patch ``eco/release_1_2.patch``).
     - Mutant run of the ECO's configuration (run release_1_2); the mutated RTL fails returns seeds 2 and 12.
   * - At 1 GHz, after a reset of clk_core alone, the ingest sometimes took a word at the fifth clk_rx edge after the
       release, one before the 6 to 15 of the Interface specification (Resets). The read side's acknowledge fell two
       clk_core cycles after its request, 2 ns at 1 GHz against 2.5 ns at 800 MHz. The release 1.2 bench seeds missed
       it, and a sweep of the reset test found seeds 3, 6, 28, 34, 36 and 38.
     - high
     - The grade's RTL patch holds the acknowledge four cycles (Specification, Release 2.0). Releases 1.1 and 1.2 run
       at 800 MHz, where every seed passes.
     - Reset seed 3 is one of the grade's bench runs; ``make grade-bench-reset`` passes it and ``make
       grade-bench-release-1-2`` shows release 1.2's RTL failing it at 1.0 ns (run release_2_0). Seeds 1 to 60 pass on
       the grade's RTL.
   * - At 1 GHz a lane 1 mutant (update_step with advance & e_valid held at 1) survived returns seed 12, which kills
       it at 800 MHz, because its effect needs a hold to meet a window that changes the context.
     - low
     - The grade's bench runs returns seed 5 in place of seed 12.
     - Mutant run of the grade's configuration: the mutant is caught (run release_2_0).
   * - The tree stage sizes only buffers, and only those over 40 ps on the estimate, and routed clock nets came out up
       to 5 ps slower than their estimate. On grade layouts a lane's parse gate reached 47.8 ps and a return-stack
       macro's clock pin 46.1 ps against the 45 ps limit.
     - medium
     - A grade step raises every clock gate or buffer over 37 ps on the estimate, and feeds SRAM clock pins over 40 um
       away through a repeater (Specification, Release 2.0).
     - ``make clock-report`` on the grade: clock-path slew at most 41.4 ps at SS and 35.8 ps at FF (run release_2_0).

Review of the repair
--------------------

Releases 2.1 and 3.0 lost words, hung or decoded wrongly in four cases that the Interface specification allows, and
nothing timed the reset assertion path that backs the edge it states. The repair of both (releases 2.2 and 3.1) changes
the output buffer's organization, its macros and the floorplan, so the planned change was reviewed as the plan was, by
reviewers who had no part in it, working cases cycle by cycle on copies of the RTL. The first table holds the defects,
the second the review's findings on the planned repair.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - Dense trace on two cores of each lane (30:70, 2.5 GB/s per lane, one output record per word) with allowed
       rec_ready pauses: after the first pause the output buffer never emptied, and words were dropped from about 1,000
       cycles later. The single-port buffer passed half a record per cycle once it held a backlog, against 0.625 (1
       GHz) or 0.78 (800 MHz), and queue pressure left it at that rate.
     - high
     - Two banks of four 128x64 macros, even and odd positions, each with its own port: a write and a read go ahead in
       the same cycle unless they meet in one bank (Specification, Release 2.2 and 3.1).
     - dense_pause (in the queues run, and alone with ``+pause=200`` and at 1.25 ns); fails on release 2.1's and 3.0's
       RTL.
   * - An image-walk block that takes the 3 records after a pop mark and then waits for the return waited for ever:
       buffer reads went on refilling the output stage until the return reached the return queue.
     - high
     - From the mark, a trace record enters the output stage only while fewer than three stand ahead of the pop.
     - return_wait (in the returns runs), five phases of rec_ready around the mark; fails on the earlier RTL.
   * - A core disabled in the middle of a packet and enabled again continued the cut packet with the first word after
       the enable, so the source's sync packet became payload and a false target was reported.
     - high
     - A disable puts the core out of sync, and its first sync word comes behind a restart entry that clears the lane's
       sync flag (Interface specification, Configuration).
     - reenable (in the decode runs): the cut IP packet, an 8'h02 at the end of the last word, words without a sync
       after the enable, and a core already out of sync; fails on the earlier RTL.
   * - Two status requests a few cycles apart gave one record while a backlog drained.
     - medium
     - A waiting status record always goes to the buffer in the next cycle unless the buffer is full.
     - status_pair (in the decode runs), 32 pairs of request spacing and rec_ready delay; fails on the earlier RTL.
   * - The edge from which rec_valid and cap_out_ctrl are 0 after rst_core_n falls rested on no timed path: the
       synchronizer's set arc is not timed, and the sign-off's timer matched no path for a bound through it.
     - medium
     - The edge is stated from the bounds that are timed (the pin to the synchronizer, one period, and the clocked path
       from the synchronizer to the registers): the third edge after the fall (Specification, Resets).
     - Trial run of the early sign-off with a bound through the set arc: the exception matched no path. Sign-off slack
       of the release runs.
   * - On release 2.2's RTL lane 1's update_step mutant (advance & e_valid held at 1) survived the draw of run
       record_2_2: returns seed 5, which caught it from release 2.0 on, no longer met the hold that shows it.
     - medium
     - Release 2.2's bench runs returns seed 21 in place of seed 5; it fails on the mutated lane at a context record's
       changed bit.
     - Mutant draw of run release_2_2c. In release 3.1's draw (run record_3_1) the queues run caught the mutant.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case on the planned repair
     - Severity
     - Fix
     - Test or run
   * - Dense trace at 800 MHz with the planned return rule, which stopped buffer reads and the bypass for two cycles
       after every pop: each pop cost three output slots, 0.78 + 3/12 + 0.03 records per cycle were asked, and words
       were dropped at cycle 1,159 with no pause at all.
     - high
     - The records ahead are counted from the mark, and trace records keep entering while fewer than three stand ahead;
       a read may issue beside the push that empties the return queue.
     - dense_pause at 1.25 ns with 100-cycle and 200-cycle pauses.
   * - A variant that wrote into the buffer only under queue pressure, to save macro accesses, let the lanes stall
       until a queue was half full and dropped words at 800 MHz with 200-cycle pauses (cycle 6,998).
     - high
     - Not taken: the write goes beside every read in the other bank.
     - dense_pause ``+pause=200`` at 1.25 ns.
   * - The planned drain figure (1 - 0.625 records per cycle) left out the returns, and the Interface specification's
       margin needs them.
     - medium
     - The Interface specification (Output handshake) states the margin with the returns and single lows.
     - dense_pause: the backlog of each pause drains before the next.
   * - The re-enable rule drops a re-enabled core's words until a sync packet, and the bench's decode run and the
       derivative's tag phase re-enabled cores without one.
     - high
     - The model follows the rule, and the derivative's tag phase restarts each source with a sync packet, so its
       decode_control check still sees records.
     - All twelve runs of both releases, and the tags run.
   * - A status request held by a pop's window or by the deferred write after the read that empties the buffer could
       still be replaced by a second one.
     - medium
     - A waiting status record forces the write and is never deferred.
     - status_pair.
   * - Workload power rises: the locked macro power counts per macro (eight 128x64 at 1.25 mW against four 256x64 at
       1.875 mW), four more macros leak, and records written beside reads reach the macros more often.
     - medium
     - Accepted; both releases stay under the 80 mW ceiling. The customer's requirements name four 256x64 macros for
       the output buffer and 18 macros in all, so the README lists the deviation.
     - Sign-off power of the release runs.
   * - Floorplan figures: the banked block is 49.4 um wide with its pin channel and at least 86.7 um tall with three
       wide-metal gaps; starting utilization of release 2.2 comes to about 52.5%, against the floorplan check's
       52 +/- 0.5%.
     - low
     - Checked after synthesis and at the floorplan.
     - ``make check-floorplan LAYOUT_SET=1ghz_lp``.
   * - A decode_control write held while the core is disabled moves it to the queue-full gap state, so its restart
       gives an overflow record of cause 0; the restart keeps the paging context, which a reset clears.
     - low
     - The Interface specification (Configuration) states both.
     - None beyond the text.


Review of the return window mend
--------------------------------

Releases 2.2 and 3.1 held every trace record out of the output stage while pops came two cycles apart, because a pop
marked two cycles after another took over the earlier pop's count of the records ahead. The mend of releases 2.3 and
3.2 changes the count's select in the formatter and nothing of the architecture: no unit, memory, clock, port, budget
or floorplan item changes, and the layouts keep every cell. So no review of a planned change was held. The mend was
worked through cycle by cycle against the return queue's rules (Specification, Return window), and it stands on the
runs below.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - Light trace on tags 4 and 9 with a push and a pop on tag 17 every 2 cycles: no trace record was offered while
       the pops went on, and 1,151 of 1,200 words were dropped (1,159 on release 3.1). One core's push and pop at every
       edge beside its own trace dropped most of its words too.
     - high
     - Each pop counts the records ahead of it from its own mark; the count's select is return_valid, and window_open
       goes (Specification, Release 2.3 and 3.2).
     - pop_pairs (in the returns runs), eight patterns of pops; fails on release 2.2's and 3.1's RTL (``make
       window-bench-release``). Equivalence of the ECO's netlist with the patched RTL (``make window-equivalence``).
