Closing release 2.1
===================

These runs took release 2.1's RTL (release 2.0's with a clock gate in front of each macro clock pin) from one
placement to a routed layout in release 1.2's outline and pins. Synthesis gave 7,370.7 um2 of cells, 52.1% at the
floorplan, and placement +67.8 ps of setup in the flow's timing with the gates' -130 ps latency. Every gate enable met
setup at placement with that lead, the worst by +105.9 ps (return stack 1, from the mark port register), so the
enables' decode stayed where it was (plan, lever 3, not needed). Each run below starts from that placement and was
judged by the own clock report on its routed layout (``make clock-report``) and, where named, by the sign-off's slack
and electrical checks. Insertion and skew are the worst of the three modes, clock-path slew the worst pin at SS.

.. list-table::
   :header-rows: 1
   :widths: 18 42 10 10 10 10

   * - Run
     - Change
     - Insertion (ps)
     - Skew (ps)
     - Slew (ps)
     - Pins over 45 ps
   * - lp_first
     - Gates one level up from the feed taps, release 2.0's tree otherwise
     - 334.3 (func)
     - 74.6
     - 55.5
     - 9
   * - lp_gr_twins
     - Gate nets marked as clock; on the global routes each clock driver over 38 ps raised, and one at BUFx24 given a
       twin
     - 430.8
     - 140.8
     - 195.5
     - 59
   * - lp_eco_raise
     - Global-route step dropped; in the ECO stage, on the extracted wires, every clock buffer over 42 ps raised, a
       BUFx24 given a twin
     - 345.3
     - 60.4
     - 51.2
     - 6
   * - lp_eco_twin_half
     - As lp_eco_raise, but buffers of BUFx16f and more given a twin halfway to the far loads
     - 349.2
     - 64.3
     - 52.0
     - 8
   * - lp_cts_twins
     - At the tree stage, a twin for every buffer behind a register gate whose loads span over 80 um, and every clock
       driver raised to 35 ps on the estimate
     - 370.8
     - 87.3
     - 100.7
     - 16
   * - lp_wide
     - At the tree stage, the same 45 trunks on the root's 0.16 um rule
     - not read
     - not read
     - 104.6
     - 97
   * - lp_two_eco
     - Two ECO stages with twins halfway to the far loads
     - 342.9
     - 59.1
     - 60.1
     - 9
   * - lp_distance_45
     - The tree builder keeps every wire between two tree cells to 45 um (``-distance_between_buffers``), two ECO
       stages
     - 351.6
     - 59.2
     - 44.5
     - 0
   * - lp_distance_35, _50, _60
     - The same at 35, 50 and 60 um
     - 372.3, 366.7, not read
     - 63.1, 62.4, 67.5
     - 42.6, 51.6, 65.2
     - 0, 4, 16
   * - lp_distance_45_no_x4, _40_no_x4
     - 45 and 40 um without BUFx4 in the tree
     - 366.8, 371.5
     - 53.5, 63.9
     - 57.6, 49.7
     - 1, 1
   * - lp_twin_beside
     - Release 2.0's tree; in each ECO stage a twin beside the driver takes the far half of its loads, a driver left
       with one far load moves halfway to it; three ECO stages. The release layout
     - 342.4
     - 58.8
     - 44.1
     - 0

Cause
-----

The first layout met every target but the clock-path slew. Nine pins were over 45 ps, all inputs of leaf buffers in
the formatter's gated branches, each behind a packer-slot or return-entry gate whose registers spread over 50 to
67 um. The drivers there were already BUFx16f and BUFx24, and the tree stage's estimate had those pins at 26 to 43 ps,
so neither more drive nor the estimate could mend them: the routed M5 to M7 wire with its via stacks was at fault. Two
of the output buffer's macro pins were the latest sinks at 330 to 334 ps, because the route stage's design repair had
put signal buffers on the gates' output nets, which synthesis had left as signal nets. Those nets are marked as clock
from lp_gr_twins on, and the macro pins came back to 264 to 310 ps in func.

What did not work: the global routes price clock nets on M6 and M7 alone and flagged 82 drivers, and twins made from
them broke the root (lp_gr_twins). Wide trunks doubled their slew (lp_wide). Raising a driver or placing a twin halfway
to its far loads lengthened or loaded the net above it, so the excess moved to the gate's own output (lp_eco_twin_half,
lp_two_eco). Limiting the builder's wire length met the slew at 45 um but added a stage to the long branches, and
insertion went 1.6 ps over 350 ps in capture (lp_distance_45); 35 um and the runs without BUFx4 were later still.

What worked (lp_twin_beside): the tree stays release 2.0's, and the ECO stages, each on the extracted wires of the one
before, treat only the drivers that are over 43 ps. A twin stands beside its driver, so the net above gains one pin and
no wire, and takes over the farther half of the loads. The first stage found 10 drivers, the second 5 and the third 2,
and the third left every clock pin under 45 ps at both corners (44.1 ps at SS, 39.1 ps at FF), with insertion and skew
as the first layout had them.
