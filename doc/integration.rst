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

``make handoff`` writes every view into build/views from the final layout, then checks the set and writes
``MANIFEST.csv``, which lists each file with its mode, corner, use and the script that made it.

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Corner
     - Use and origin
   * - nisqually_ptd.gds
     - all
     - all
     - Layout, a copy of the final GDS. The SRAM macros have no layout in the kit, so they stand as empty cells of
       their LEF names.
   * - nisqually_ptd.lef
     - all
     - all
     - Abstract for placement and routing at the top, written from the final database.
   * - nisqually_ptd.v
     - all
     - all
     - Final netlist, a copy. It has no fill or tap cells.
   * - nisqually_ptd_nominal.spef
     - all
     - nominal
     - Parasitics of the final layout, a copy. The ASAP7 platform gives one set of extraction rules
       (``rcx_patterns.rules``, with no process corners), so this one file serves both timing corners.
   * - nisqually_ptd_MODE_CORNER.lib
     - func, shift, capture
     - ss, ff
     - Timing model, one per mode and corner, each written in a session with only its own corner's libraries.
   * - nisqually_ptd_MODE.sdc
     - func, shift, capture
     - ss and ff
     - Constraints of the mode as the timer resolved them on the final tree. They stand alone.
   * - pins.csv
     - all
     - all
     - Pin order: side, layer and place of each of the 1,000 signal pins, from the final DEF.
   * - occ_programming.csv
     - shift, capture
     - all
     - OCC programming bits with their chain, position and the scan_in values that load each count.
   * - spare_cells.csv
     - all
     - all
     - Spare cells: instance, cell, place, orientation, cluster and, for the spare flops, clock. A metal-only fix starts
       from it (Specification, Changes after tape-out). From release 1.2 it also says which spares a fix has used, and
       for what.

A timing model comes from the mode's constraints without the input driving cell, which the model would otherwise count
into every arc from an input. With both corners loaded, a fast model would take the slow clock-to-output times and hide
hold misses at the top, so each corner gets a session of its own.

Each mode SDC of the project sources the budget procedure of the sign-off installation, which places every port budget
against the register nearest the mean clock arrival. The hand-off SDC is what the timer makes of it: we read the mode
SDC on the final database with both corners and the extracted wires loaded, with the clock tree marked as built, and
write it out again. The budgets then name their reference register (``-reference_pin``) and nothing is sourced. Each
written SDC is read back in a fresh session on the final layout, and the check fails on any message while it is read
(an object that matches nothing, for example) and on any change of the worst setup or hold slack at either corner.
Because the reference registers and the few exceptions on inner cells name instances of this layout, the SDCs must be
written again whenever the layout changes, which ``make handoff`` does.

The OCC programming table is taken from a trace of the scan chains of the final netlist, so it follows any reordering
of the chains. It gives, for each OCC bit, the scan_in value at the shift that loads it (the last shift for position
0, the one before for position 1) for counts 0 to 3, after the polarity of the links before that position. The rule
behind it is given under Scan (OCC programming table). On the current layout both OCCs take the count directly, so code 2
is loaded as 1 at the second-to-last shift and 0 at the last.

``make handoff`` fails where a view is missing or empty, where the LEF, the netlist, the SPEF or a timing model lacks a
signal pin of the final DEF, has one more or turns its direction, where an SDC sources a file or reads back unclean, or
where the chain trace does not place both bits of each OCC at positions whose polarity it knows. ``make
check-views-test`` shows the check refusing a LEF without rec_valid, an SDC that sources a file and an SDC that names a
pin that the layout lacks. ``make check-spares`` holds every spare cell to its plan, and the spare-cell list is
written by the same script.

Release 1.2 is the release 1.1 layout with a fix in metal only (Specification, Changes after tape-out). Its hand-off
set is written from the ECO's layout by ``make handoff LAYOUT_SET=eco1`` into ``build/eco1/views``, with the same files
and checks. Every cell, pin and macro stands where release 1.1 put it. The LEF holds the same lines (its file lists the
supply pins first) and the pin order is the same, but the netlist, the SPEF, the timing models and the SDCs must be
taken again. The spare-cell list marks the five spares that the fix uses. Only the masks from M1 to M4 and V1 to V3
differ from release 1.1.

Release 2.0 is a new layout at clk_core 1.0 ns (Specification, Release 2.0), written by ``make handoff LAYOUT_SET=1ghz``
into ``build/1ghz/views`` with the same files and checks. The outline, the pins, their shapes and their order are
release 1.2's: ``make grade-lef-compare`` holds the grade's abstract to release 1.2's (same size, and all 1,000 signal
pins with the same direction, layer and rectangle), and the sign-off's frozen check holds the layout's ports, pins,
pin order and outline to release 1.2's final DEF. For the chip top the grade changes these:

* clk_core runs at 1.0 ns. The timing models, the mode SDCs and the OCC programming table are the grade's and must be
  taken whole; the timing models have clk_core at 1,000 ps and clk_rx and scan_clk at their old rates.
* The port budgets keep their values in ps, so the top's own share of each path is unchanged. The grade's port-path
  slack per group is in the release record (runs, release 2.0).
* Every cell, net and clock buffer is new, so the netlist, the SPEF and the GDS must be taken again. The grade's spare
  plan places the same 910 spare cells at the same places as releases 1.1 and 1.2, and none of them is used.
* The mean clock arrivals at the registers moved by a few ps (Clocks), and the top balances its neighbours to the
  grade's figures.
* A reset of clk_core alone keeps the ingest closed a little longer: words are taken again 6 to 15 clk_rx cycles after
  the later release, as before, where at 1 GHz release 1.2's RTL could take one at the fifth.

On run release_2_0 ``make compare-views LAYOUT_SET=1ghz`` found every arc of the grade's six models within its bound,
the worst difference being +0.70 ps (capture-write bus, shift SS), and ``make handoff LAYOUT_SET=1ghz`` passed.

Release 2.1 is release 2.0's grade with a clock gate in front of each SRAM clock pin (Specification, Release 2.1),
written by ``make handoff LAYOUT_SET=1ghz_lp`` into ``build/1ghz_lp/views`` with the same files and checks. Its
outline, pins, their shapes and their order are release 1.2's, as for release 2.0, held by ``make grade-lef-compare
LAYOUT_SET=1ghz_lp`` and the sign-off's frozen check. For the chip top it changes these:

* The workload power falls from 104.55 to 64.24 mW at 1 GHz, and the static IR drop with the macro powers scaled to
  1 GHz from 1.40% (9.8 mV) to 1.14% (8.0 mV).
* Pins, clocks, port budgets, modes and function are release 2.0's. The timing models, mode SDCs, OCC programming
  table, netlist, SPEF and GDS are a new layout's and must be taken whole.
* The mean clock arrivals at the registers moved by a few ps (release record), and the top balances its neighbours to
  the new figures.
* In shift mode scan_en opens every macro gate, so a tester sees the macros clocked as before.

On run release_2_1 ``make compare-views LAYOUT_SET=1ghz_lp`` found every arc of the release's six models within its
bound, the worst difference being +0.90 ps (capture-write bus, shift SS), ``make handoff LAYOUT_SET=1ghz_lp`` passed,
and ``make grade-lef-compare LAYOUT_SET=1ghz_lp`` found the abstract's size and all 1,000 signal pins as release 1.2's.

Release 3.0 is the 40-core derivative (Specification, Release 3.0), for a chip top that serves up to 160 host cores
with four slices. It is not a drop-in part: ``make handoff LAYOUT_SET=40core`` writes its own set into
``build/40core/views`` with the same files and checks, and the top takes every view of it anew. For the chip top it
changes these:

* The block is 188.19 x 206.82 um (38,922 um2), with a core of 186.03 x 204.66 um inset by 1.08 um as before. Signals
  still use M1 to M7, and the supplies are M8 straps at the same pitch.
* The ports, their edges, layers and order along each edge are release 2.1's (``make derivative-pins-check``), so a
  slice is wired in the same order. The coordinates move with the outline: west and east pins 9.600 um north, east
  pins 1.674 um east, north pins 19.170 um north, and the bus pins on both edges 0.768 um east, where the corridor now
  lies. ``pins.csv`` gives every pin's place.
* Each slice decodes tags 0 to 39 on its own trace port, and tags 40 to 62 are discarded and counted (Interface
  specification, Sizes at 20 cores per lane). The top maps its 160 cores onto the four slices' ports.
* The workload power is 69.11 mW against release 2.1's 64.24 mW, and the static IR drop with the macro powers scaled
  to 1 GHz is 1.11% (7.8 mV). Four slices draw about 276 mW on the workload.
* Clocks, port budgets, modes, the OCC programming and the function are release 2.1's. The mean clock arrivals moved
  (Clocks), and the top balances its neighbours to the derivative's figures.

On run release_3_0b ``make handoff LAYOUT_SET=40core`` passed, and ``make compare-views LAYOUT_SET=40core`` found every
arc of the six models within its bound; the worst, scan_out[10]'s earliest clock to output in shift at SS, uses 0.67 of
its bound, and the capture-write bus's worst 0.45. The first release run (release_3_0, layout of run record_3_0) had
failed one arc, as the next section explains.

Releases 2.2 and 3.1 repair releases 2.1 and 3.0 (Specification, Release 2.2 and 3.1), and ``make handoff`` writes
their sets into ``build/1ghz_lp/views`` and ``build/40core/views`` as before. For the chip top they change these:

* Release 2.2 drops into release 2.1's place: the outline, the pins, their shapes and their order are release 1.2's,
  held by the sign-off's frozen check and ``make grade-lef-compare LAYOUT_SET=1ghz_lp``. Release 3.1 keeps release
  2.2's ports, sides and pin order (``make derivative-pins-check``) on an outline of its own, 188.68 x 207.36 um
  (39,124 um2), 0.49 x 0.54 um larger than release 3.0's, so its pin coordinates move and ``pins.csv`` gives them.
* The image-walk block may rely on the repaired rules of the Interface specification: the pause rule for dense trace
  on as few as two cores of each lane (Output handshake), at most 3 records after a pop mark before its return
  (Return reserve), the restart of a core enabled again at its first sync packet, and a status record for each
  request while the output buffer is not full (Configuration).
* The workload power is 68.29 mW for release 2.2 (release 2.1 64.24 mW) and 72.66 mW for release 3.1 (release 3.0
  69.11 mW), and the static IR drop with the macro powers scaled to 1 GHz is 1.15% (8.0 mV) and 1.12% (7.8 mV). Four
  slices of release 3.1 draw about 291 mW on the workload.
* The timing models, mode SDCs, OCC programming table, netlist, SPEF and GDS are new layouts' and must be taken whole,
  and the mean clock arrivals moved (Clocks).

Releases 2.3 and 3.2 mend the return window of releases 2.2 and 3.1 by a metal-only ECO (Specification, Release 2.3
and 3.2), and ``make handoff`` writes their sets into the same folders. For the chip top they change these:

* They drop into release 2.2's and 3.1's places: cells, clock tree, pins, outline and the masks from V5 (release 2.3)
  and V7 (release 3.2) up are those releases', held by the sign-off's frozen check. The mean clock arrivals, the
  workload power and the IR drop are release 2.2's and 3.1's.
* The image-walk block may pop at any spacing that the Interface specification allows. Releases 2.2 and 3.1 held
  every trace record back while pops came two cycles apart, and their queues then dropped light trace; pops on
  consecutive edges still take the whole port while they last, as in every release.
* The netlist, SPEF, GDS and timing models are the ECO layout's and replace release 2.2's and 3.1's whole.

Pin wires and the models
~~~~~~~~~~~~~~~~~~~~~~~~

A timing model takes the wire from a pin to the block's first cell as a lumped capacitance at the pin, while the block
times it as a resistive wire behind the driver. On run record_3_0's layout the cap_in pins' first cells stood 5 to 30
um from their pins, and the SS models gave cap_in_data[66] (27 um to a delay cell) a setup requirement 1.19 ps above
the block's, past its bound of 1.17 ps. Over all input arcs of the func SS model, the largest difference grew with
that distance: at most 0.05 ps where the first cell stood within 5 um, 0.42 ps at 5 to 15 um, 0.71 ps at 15 to 20 um
and 1.19 ps at 20 to 30 um; every difference over 0.6 ps was at a cap_in pin.

Interpolation was not the cause. We timed cap_in_data[66] on that layout again with the data pin's driving cell taken
away and ideal ramps of 40, 46.8 and 80 ps at the pin instead (a copy of the comparison's session limited to three
pins; the copy is not kept). The block then needed 16.01, 18.82 and 32.12 ps, and the model's table gives 15.16, 17.91
and 31.28 ps at those slews: the model stood 0.85, 0.91 and 0.83 ps under the block, so interpolation between the
index points added 0.06 ps at most. With the driving cell, whose output also reaches 46.8 ps at the pin, the block
needed 16.72 ps, 2.10 ps less than with the ideal ramp: a driver's waveform through 27 um of wire is not the ramp that
the model assumes. The same holds at the top, whose driver the model cannot see.

Release 3.0 therefore keeps each bus pin's port cell beside its pin (Specification, Release 3.0, Bus port cells):
every cap_in first cell now stands within 2.5 um of its pin, and the drift is gone. A top that drives these pins
through long wires of its own times them as it would any cell's pin.

Timing models against the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compare-views`` holds every arc of the six models to the block's own timing of the same port. For each mode and
corner, a timer session reads the final database, its parasitics and the committed mode SDC, with its input driving
cells (BUFx2) and 4 fF output loads, at that corner alone. A port that the mode leaves without a clocked arrival (the
resets, and the scan pins outside shift) gets one for the session, so that the checks behind it are found. For each
input and each capture clock the session takes the worst setup and hold requirement over the port's paths, against
the capture edge at the clock pin, with the block's uncertainty and its pessimism removal taken out, since a model
carries neither. For each output it takes the latest and earliest arrival from the rising clock edge at the clock
pin. The clock pin's own rising-edge arrival and slew come from the launch side of a register path of that clock: the
late figures from the worst setup path that starts at a rising-edge register of the clock, the early ones from the
worst hold path, each refused unless it starts at the rising edge of that clock's pin. Each model arc is looked up at the slews and load that the block saw (clock pin slew, data pin slew, and the load
at the port plus the model's own pin capacitance), with linear interpolation as the timer does it. The result is
``build/views/compare.txt``, with the worst difference for each interface and model.

The models' setup and hold values include the 5% derates of the mode, but their clock-to-output arcs do not. A
timer applies a derate to the delay arcs of a model like those of any cell, and not to its checks, so the top must
apply the same derates as the block (``set_timing_derate -early 0.95 -late 1.05``, which the hand-off SDCs carry) for
the arcs to match. The comparison applies them to the clock-to-output arcs in the same way. Without them the model's
clock-to-output times at SS were 25 to 31 ps shorter than the block's, and its earliest times longer, which would hide
both setup and hold misses at the top.

An arc fails where the model differs from the block by more than its interpolation bound plus 1 ps. The interpolation
bound comes from the table itself: at the lookup point we take the largest gap between the straight segment and the
parabolas through that segment and either neighbouring index point, on each axis, and add both axes. On run
first_signoff's layout it ranged from 0.004 to 1.10 ps, the most where the load falls between 2.88 and 11.52 fF. The
1 ps covers what remains where interpolation adds nothing. We ran the comparison once with every input slew at 20 ps and every
output load on its table's second index point, so each lookup fell on a table entry. The model then differed from the
block by at most 0.25 ps in setup, 0.005 ps in hold, 0.80 ps in the latest clock to output and 0.50 ps in the earliest,
about 0.1% of those arcs. 1 ps is also an eighth of the 8 ps hold uncertainty, so a model error within it cannot turn a
hold result at the top. ``make compare-views-test`` adds 30 ps to the setup table of rx_data[5] in a copy of the func
SS model, and the comparison must fail on that pin (it reports +30.10 ps against a bound of 1.12 ps).

On run second_signoff's layout (``make compare-views`` at commit 4a0bf9b) and on run release_1_0, which has the same
layout and gave the same figures, every compared arc is within its bound.
Worst differences, model minus block, in ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - func SS
     - func FF
     - shift SS
     - shift FF
     - capture SS
     - capture FF
   * - Ingest (rx_*)
     - +0.20
     - +0.20
     - +0.20
     - +0.21
     - +0.20
     - +0.20
   * - Records (rec_*)
     - +0.55
     - +0.29
     - +0.55
     - +0.31
     - +0.61
     - +0.33
   * - Marks (mark_*)
     - +0.03
     - +0.01
     - -0.06
     - -0.10
     - +0.03
     - +0.01
   * - Capture-write bus (cap_in_*, cap_out_*)
     - +0.65
     - +0.35
     - +0.62
     - -0.57
     - +0.65
     - +0.38
   * - Scan (scan_in, scan_out)
     - +0.62
     - +0.31
     - +0.62
     - -0.43
     - +0.65
     - +0.28
   * - Resets (rst_core_n, rst_rx_n)
     - none compared
     - none compared
     - none compared
     - none compared
     - none compared
     - none compared

Before commit 4a0bf9b the comparison took the clock pin's early figures from the capture side of the worst setup path.
In shift mode that path ends at a scan lock-up latch, whose check is taken at the falling edge of scan_clk, so every
earliest clock-to-output in shift was measured from the falling edge (1.3 ps earlier at SS) and the model looked up at
the falling edge's slew. On run second_signoff's layout the shift SS comparison then failed at all 1,106 earliest
clock-to-output arcs, by 2.0 to 2.5 ps against bounds of 1.1 to 1.5 ps; the models themselves were not at fault.

Each func and capture model compares 3,844 arcs and each shift model 3,972. The resets are never compared, and nor
are the scan_in setup arcs in func and capture (64 arcs a model), because the mode bounds those pins by exceptions
rather than by clocked checks, as the next section explains. The models' SRAM timing rests on typical-only views, so
figures of paths through the macros are estimates, but no port arc passes through one, since every port is
registered at the edge.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

A timing model keeps no exception with ``-through`` or ``-to``, and no exception can name a point inside it. The
constraints that name inner cells or pins, or bound a port by an exception, are these:

.. list-table::
   :header-rows: 1

   * - Constraint
     - Modes
     - Objects
     - In the model
   * - Elastic buffer crossings: set_max_delay and hold false path
     - func, capture
     - u_elastic.write_gray*, write_request*, read_acknowledge*, read_request* to the first stage of each synchronizer
     - Inside the block, not seen at the ports
   * - Chain 0 lockup latch: set_max_delay and hold false path
     - func, capture
     - scan_lockup_*/Q
     - Inside the block, not seen at the ports
   * - OCC programming bits: set_max_delay and hold false path
     - shift
     - u_occ_core.prog* and u_occ_rx.prog* to the window registers
     - Inside the block, not seen at the ports
   * - Typical-only macro derates (10%)
     - all
     - the fakeram and fakeregfile library cells
     - Included in the arcs
   * - Reset pins: set_max_delay of one period and hold false path
     - all
     - rst_core_n to u_reset_sync_core.stage*, rst_rx_n to u_reset_sync_rx.stage*
     - Left out. The model has recovery and removal arcs (setup and hold against the reset's clock) instead
   * - Scan pins out of shift: set_max_delay of 1,250 ps and hold false path
     - func, capture
     - scan_in[*], scan_out[*]
     - Bound left out. scan_in has setup arcs and no hold arcs, scan_out has clock-to-output arcs
   * - test_mode and scan_en held by case analysis
     - all
     - the two pins
     - No arcs on either pin

The inner exceptions need nothing from the top, because the block is signed off with them. The top must do the rest
itself. It holds test_mode and scan_en at the mode's values at the block's pins and uses the model of that mode. It
treats rst_core_n and rst_rx_n as asynchronous, as the block does, with a hold false path and a bound on its own
reset path that leaves the block one period of the reset's clock, or else it times them against the models' recovery
and removal arcs, which are tighter. In func and capture it bounds or false-paths its scan_in and scan_out routes, since
the tester holds scan_in and does not strobe scan_out there, and in shift it times them against the model's arcs.
A top that times the block flat, from the netlist, the SPEF and the hand-off SDC, gets every exception from the SDC.

Clocks
------

Each clock pin drives its own tree through an OCC. The insertion delay from each clock pin to the registers is at most
350 ps in every mode at the slow corner. The mean arrival at the registers, which the top balances its neighbours to, was
(run second_signoff, extracted wires, as the sign-off measures it):

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Mean arrival at SS (ps)
     - Mean arrival at FF (ps)
   * - clk_core
     - func
     - 272.3
     - 177.5
   * - clk_core
     - capture
     - 306.6
     - 197.0
   * - clk_rx
     - func
     - 246.9
     - 137.6
   * - clk_rx
     - capture
     - 277.5
     - 155.2
   * - scan_clk
     - shift
     - 288.0
     - 178.2

On the 1 GHz grade (run release_2_0, the sign-off's measure) the mean arrivals are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Mean arrival at SS (ps)
     - Mean arrival at FF (ps)
   * - clk_core
     - func
     - 265.0
     - 172.1
   * - clk_core
     - capture
     - 296.1
     - 190.1
   * - clk_rx
     - func
     - 296.8
     - 170.3
   * - clk_rx
     - capture
     - 298.2
     - 168.8
   * - scan_clk
     - shift
     - 274.6
     - 174.6

On release 2.1 (run release_2_1, the sign-off's measure) the mean arrivals are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Mean arrival at SS (ps)
     - Mean arrival at FF (ps)
   * - clk_core
     - func
     - 273.7
     - 179.1
   * - clk_core
     - capture
     - 308.2
     - 198.8
   * - clk_rx
     - func
     - 253.0
     - 143.7
   * - clk_rx
     - capture
     - 253.6
     - 141.9
   * - scan_clk
     - shift
     - 300.2
     - 187.2

On release 3.0 (run record_3_0b, the sign-off's measure) the mean arrivals are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Mean arrival at SS (ps)
     - Mean arrival at FF (ps)
   * - clk_core
     - func
     - 268.2
     - 173.2
   * - clk_core
     - capture
     - 300.8
     - 192.0
   * - clk_rx
     - func
     - 223.5
     - 125.3
   * - clk_rx
     - capture
     - 253.7
     - 142.7
   * - scan_clk
     - shift
     - 285.1
     - 181.7

On release 2.2 (run record_2_2, the sign-off's measure) the mean arrivals are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Mean arrival at SS (ps)
     - Mean arrival at FF (ps)
   * - clk_core
     - func
     - 270.0
     - 175.9
   * - clk_core
     - capture
     - 303.6
     - 195.2
   * - clk_rx
     - func
     - 258.9
     - 148.7
   * - clk_rx
     - capture
     - 288.9
     - 166.0
   * - scan_clk
     - shift
     - 284.0
     - 179.8

On release 3.1 (run record_3_1, the sign-off's measure) the mean arrivals are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Mean arrival at SS (ps)
     - Mean arrival at FF (ps)
   * - clk_core
     - func
     - 271.6
     - 177.6
   * - clk_core
     - capture
     - 308.1
     - 198.4
   * - clk_rx
     - func
     - 281.1
     - 163.4
   * - clk_rx
     - capture
     - 311.3
     - 181.0
   * - scan_clk
     - shift
     - 301.3
     - 191.5

The first release 3.0 layout (run record_3_0) gave clk_rx 240.5 ps in func at SS; with the port cells beside the
bus pins the tree came out differently, so the top balances to these figures.

clk_rx and clk_core are asynchronous to each other and to scan_clk. scan_clk runs only in shift, at 10 ns or slower.

The layout's constraints limit the slew on clock paths to 45 ps, at every pin of the trees at SS and at FF, and
``make clock-report`` reads it on the extracted layout. These figures assume that each clock pin is driven like a BUFx2
cell, which gives 27 ps at the clk_core pin at SS, so the top must drive the clock pins at least as sharply.

Scan
----

There are 32 chains, scan_in[i] to scan_out[i], of 417 or 418 flops, the 70 spare flops among them. Chain 0 holds the
171 clk_rx flops first, then one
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

OCC simulation
~~~~~~~~~~~~~~

``make occ-sim`` runs the OCC testbench on the final netlist with zero delay. ``make occ-sim-ss`` and ``make occ-sim-ff``
(or ``make occ-sim-sdf`` for both) run the same testbench with the delays of the final layout. For each corner the timer
writes a delay file from the final database, its extracted parasitics and the layout's constraints, and the simulator
puts its late values (SS) or early values (FF) on the specify paths of the kit's cell models and on every wire. Both
functional clocks run at full rate. Each run loads every code into each OCC at four phases against clk_core, 32 capture
windows in all, and fails on a wrong count, a pulse at the wrong edge, any pulse on the other root, an unknown root, a
root edge in shift without scan_clk, or a high or low time under 45% of the period.

With delays, scan_en reaches each window synchronizer through its buffer tree and the clock through its own buffers, so
the first synchronizer flop can take the fall of scan_en one edge earlier or later than the pins show. The testbench
then counts edges from the one on which that flop took it, and prints that edge for each window. At SS this happened
once, in a clk_rx window (edge 2 at the pins), and the pulse still came at edge 4 of the OCC's own count.

.. list-table::
   :header-rows: 1

   * - Corner
     - OCC
     - Codes 1, 2, 3
     - High time of every pulse
     - Least low time before a pulse
     - Clock pin to OCC output
   * - SS
     - clk_rx
     - 1, 2, 2 pulses
     - 0.808 ns (50.5%)
     - 49%
     - 0.114 ns
   * - SS
     - clk_core
     - 1, 2, 2 pulses
     - 0.633 ns (50.6%)
     - 49%
     - 0.144 ns
   * - FF
     - clk_rx
     - 1, 2, 2 pulses
     - 0.800 ns (50.0%)
     - 50%
     - 0.064 ns
   * - FF
     - clk_core
     - 1, 2, 2 pulses
     - 0.629 ns (50.3%)
     - 50%
     - 0.087 ns

All 32 windows pass at both corners, and no window pulses the other root.

Timing checks run on every cell and are listed, but a violation does not drive the flop to X. We treat a violation on
the first flop of an OCC window synchronizer as expected, because scan_en has no clock relation to it and silicon
resolves it one edge early or late, which the testbench follows. Any other violation fails the run. At SS the clk_rx
synchronizer's first flop saw scan_en fall 4 ps inside its 20 ps hold window once, in a window that pulsed clk_core.
FF had no violation. With notifiers driving X, an OCC programmed for pulses would turn its root unknown on such an
event, which silicon does not do.

The memory models have no timing of their own. The simulator applies the delay file's pin delays and checks to the
macros at their pins, and these come from the macros' typical-only views, so memory timing in these runs is an
estimate. The OCC checks do not depend on it. The wires from the last cells to the output ports are not annotated, and
the 665 cell arcs that start at an output pin (the adders' carry to sum) are not in the delay file, since a Verilog
path cannot start there. The timer does not time the 60 set and clear arcs of the reset synchronizer flops, so the file
gives them 0. None of these lies on a clock path, and the OCC testbench holds both resets high.

``make netlist-sims-test`` also runs two broken delay files at SS, which must fail. In one the clk_core OCC clock gate
rises 400 ps late, and the run reports pulses of 0.233 ns (19% of the period). In the other a clk_core window flop
needs 600 ps of hold, and every violation on it is reported as unexpected.

Resets
------

rst_core_n and rst_rx_n are asserted asynchronously and released through the block's own synchronizers. Each must stay low
for at least 16 clk_rx cycles with both clocks running (Interface specification, Resets). After test mode, both resets
are needed before functional traffic.
