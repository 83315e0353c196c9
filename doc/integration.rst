Nisqually-PTD integration notes
===============================

These notes are for the owner of the chip top. They give what the top needs to place, connect, clock and test one
Nisqually-PTD slice. Ports, formats and the rules of each interface are in the Interface specification, and the plan of the
block in the Specification.

Outline and supplies
--------------------

The block is a rectangle of 186.516 x 187.650 um, about 35,000 um2. The core is 184.36 x 185.49 um, inset by 1.08 um
on every side, which 52% utilization of the synthesized cells and macros gives with the width that the macro plan sets.
Signals use M1 to M7 only. The supplies VDD and VSS are block pins on the M8 straps, which run north to south at a pitch of
21.6 um. The top connects them from M9 and may route its own signals over the block on M8 and M9 between the straps.

Pins
----

``make handoff`` writes ``build/views/pins.csv``, the order of the 1,000 signal pins with their side, layer and place,
from the final layout. The sides follow the data flow:

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
   * - West
     - rx_*, clk_rx, rst_rx_n, scan_clk, scan_en, test_mode, scan_in[31:0]
   * - East
     - rec_*, mark_*, clk_core (middle of the edge), rst_core_n, scan_out[31:0]
   * - North
     - cap_in_data[255:0], cap_in_ctrl[7:0], over the corridor, alternating between M5 and M7
   * - South
     - cap_out_data[255:0], cap_out_ctrl[7:0], in the same columns as their north pins

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - GDS
     - build/flow_cts/6_final.gds
     - ``make gds``
   * - Netlist (no fill or taps)
     - build/flow_cts/6_final.v
     - ``make route``
   * - DEF and parasitics
     - build/flow_cts/5_2_route.def, build/flow_cts/5_2_route.spef
     - ``make route``
   * - Constraints by mode
     - constraints/func.sdc, shift.sdc, capture.sdc
     - committed
   * - Abstract LEF
     - build/views/nisqually_ptd.lef
     - ``make handoff``
   * - Timing model per mode and corner
     - build/views/nisqually_ptd_MODE_CORNER.lib (func, shift, capture at ss and ff)
     - ``make handoff``
   * - Pin order
     - build/views/pins.csv
     - ``make handoff``

The SRAM macros have no layout of their own in the kit, so the GDS holds them as empty cells of their LEF names. Each
timing model is written in a session with only its own corner's libraries loaded, from the mode's constraints without the
input driving cell, which the model would otherwise count into every arc from an input. Exceptions that name a point
inside the block or an end point are not kept in a model, so a model may be tighter than the block. ``make handoff`` also checks that the LEF and every
model carry the 1,000 signal pins of the final layout with their directions.

Clocks
------

Each clock pin drives its own tree through an OCC. The insertion delay from each clock pin to the registers is at most
350 ps in every mode at the slow corner. The mean arrival at the registers, which the top balances its neighbours to, was
(run first_signoff, extracted wires):

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Mean arrival at SS (ps)
     - Mean arrival at FF (ps)
   * - clk_core
     - func
     - 275.5
     - 177.9
   * - clk_core
     - capture
     - 306.8
     - 196.1
   * - clk_rx
     - func
     - 253.4
     - 149.7
   * - clk_rx
     - capture
     - 283.2
     - 166.8
   * - scan_clk
     - shift
     - 282.4
     - 176.4

clk_rx and clk_core are asynchronous to each other and to scan_clk. scan_clk runs only in shift, at 10 ns or slower.

Scan
----

There are 32 chains, scan_in[i] to scan_out[i], of 415 or 416 flops. Chain 0 holds the 165 clk_rx flops first, then one
lockup latch, then clk_core flops. The other chains hold clk_core flops only. Every scan flop passes the inverse of its
state to the next one, so a chain of even length gives its input back unchanged and a chain of odd length gives it back
inverted, after as many shifts as the chain has flops. The pattern generator reads the polarity of each position from the
netlist. ``make scan-chains`` lists each chain's length and polarity.

In shift, test_mode and scan_en are 1 and scan_clk clocks every register through both OCCs. In capture, test_mode stays 1
and scan_en is 0. In functional mode both are 0. The Interface specification (Modes) gives the timing of scan_en against
the capture pulses.

OCC programming table
~~~~~~~~~~~~~~~~~~~~~

Each OCC has two programming bits at the head of its domain's first chain. They load in shift and keep their value while
scan_en is 0. Bit 0 is the first flop after scan_in and bit 1 the second, and bit 0 passes into bit 1 unchanged, so the
second-to-last shift before capture sets bit 1 and the last shift sets bit 0.

.. list-table::
   :header-rows: 1

   * - OCC
     - Chain
     - Bit 0 (position 0)
     - Bit 1 (position 1)
   * - clk_rx
     - 0
     - u_occ_rx.prog[0]
     - u_occ_rx.prog[1]
   * - clk_core
     - 1
     - u_occ_core.prog[0]
     - u_occ_core.prog[1]

The count is ``2 * bit1 + bit0``. Code 3 gives two pulses, like code 2.

.. list-table::
   :header-rows: 1

   * - Pattern
     - clk_rx code (scan_in[0] at the last two shifts)
     - clk_core code (scan_in[1] at the last two shifts)
     - Pulses after scan_en falls
   * - Shift only, or a chain test
     - 0 (0, 0)
     - 0 (0, 0)
     - none
   * - clk_core stuck-at
     - 0 (0, 0)
     - 1 (0, 1)
     - one clk_core pulse at edge 4
   * - clk_core at-speed
     - 0 (0, 0)
     - 2 (1, 0)
     - clk_core pulses at edges 4 and 5
   * - clk_rx stuck-at
     - 1 (0, 1)
     - 0 (0, 0)
     - one clk_rx pulse at edge 4
   * - clk_rx at-speed
     - 2 (1, 0)
     - 0 (0, 0)
     - clk_rx pulses at edges 4 and 5

Edges count the functional clock's rising edges from the first at which the OCC sees scan_en low. One domain is pulsed per
pattern.

Resets
------

rst_core_n and rst_rx_n are asserted asynchronously and released through the block's own synchronizers. Each must stay low
for at least 16 clk_rx cycles with both clocks running (Interface specification, Resets). After test mode, both resets
are needed before functional traffic.
