Nisqually-PTD specification
===========================

Nisqually-PTD is the processor-trace decode slice of the trace-probe ASIC. It takes one 40 Gb/s trace port, keeps the trace of
up to 32 host cores apart, decodes it into branch records and sends them east to the image-walk block, which walks the program
image and returns call and return marks. The chip has four slices, one per trace port. The block is hardened flat in ASAP7 at
800 MHz on the slow corner (SS, 0.63 V, 100 C), with about 50,000 placed cells and 18 SRAM macros. What is seen at the ports
is in the Interface specification; this document gives the structure, the budgets and the floorplan behind it.

Data flow
---------

Words arrive from the PCS at 625 MHz, 64 bits with a 6-bit core tag, and are never held off. The ingest registers write them
into an elastic buffer, which the core clock reads at up to one word per cycle. The dispatcher reads every word as it comes, so
the elastic buffer never fills, and sorts it by tag into that core's queue in the reassembly buffer. Tags are interleaved over
the two lanes (tag[0] picks the lane, tag[5:1] the core in it), so any contiguous set of active tags splits evenly.

Each lane picks a core that has data, round-robin, reads one word of it and parses it in two cycles of four bytes. A one-word
prefetch hides the cycle that a read loses when it meets a dispatcher write to the same bank. A packet can continue into the
core's next word, so its partial bytes are saved in the core's carry state and the lane can change core at every word.
Packets become TNT, target, context and sync records. The formatter packs the records of both lanes and of the return path into
256-bit output records and writes them into the output buffer, which drains through the east port.

The image-walk block reads our records and returns marks. A push mark writes a return address onto the core's return stack. A
pop mark reads the top of the stack and delivers the address as a return record through a return queue that is served ahead of
the output buffer.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - nisqually_ptd
     - \-
     - Top: port registers are in the units, the top only connects them
   * - ptd_rx_ingest
     - clk_rx
     - West port registers
   * - ptd_elastic_buffer
     - both
     - Two 128x64 two-clock macros, Gray pointers, reset handshake
   * - ptd_dispatch
     - clk_core
     - Per-core queues and entry kinds, sync search, drop and gap, configuration routing
   * - ptd_config
     - clk_core
     - Dispatch and global configuration registers
   * - ptd_lane (2)
     - clk_core
     - Core scheduler, 4-byte parser, TNT merge, last IP and context per core
   * - ptd_return_stack (2)
     - clk_core
     - Per-core stack pointers and counts, and the lane's four 256x64 macros
   * - ptd_mark_in
     - clk_core
     - East mark port registers and steering to the lanes
   * - ptd_formatter
     - clk_core
     - Slot packing, output buffer with bypass, return queue, status record, east output stage
   * - ptd_pass_through
     - clk_core
     - Two-stage capture-write bus, north to south
   * - ptd_occ (2)
     - own domain
     - On-chip clock controller at each functional root
   * - ptd_sram_256x64, ptd_sram_128x64, ptd_regfile_128x64, ptd_clock_gate, ptd_clock_mux, ptd_sync, ptd_reset_sync
     - \-
     - Wrappers for macros, clock gates, clock muxes and synchronizers

CORES_PER_LANE sets the size. It is 16 here (tags 0 to 31), and 12 to 20 are accepted with the throughput unchanged. It
changes the per-core flop arrays and the number of return-stack macros, one per four cores.

Memories
--------

Every macro is one of the kit's fakeram or fakeregfile views, which have typical timing only (218 ps clock to output, 50 ps
setup and hold). Timing that rests on them is an estimate, and they get a 10% derate. Each macro sits behind a wrapper with its
own behavioural model, because the kit's models are empty or have other ports.

.. list-table::
   :header-rows: 1

   * - Use
     - Master
     - Count
     - Organization
   * - Elastic buffer
     - fakeregfile_128x64
     - 2
     - 128 words; data in one, tag in the other
   * - Reassembly buffer
     - fakeram7_128x64
     - 4
     - Two per lane, banked by word parity, 16 words per core
   * - Return stacks
     - fakeram_256x64
     - 8
     - Four per lane, one per four cores, 64 entries per core
   * - Output buffer
     - fakeram_256x64
     - 4
     - 256 records, one macro per 64-bit slot

The single-port macros carry one access per cycle. In the reassembly buffer the dispatcher's write wins and the lane's read
waits a cycle. In the output buffer the read has priority while a backlog drains, except while some core queue is more than
half full, when the write wins so that a few busy cores cannot overflow their queues during a long drain.

Last IP and context
-------------------

Each core's last IP (64 bits), IP-valid bit, paging context (16 bits), decode controls and carry state are flops behind a
per-core clock gate. An update reads the core's entry through a 16:1 multiplexer, merges the payload bytes, checks IP valid and
writes back in one cycle, so two updates of one core in back-to-back cycles need no bypass. Two IP packets that end in the same
4-byte window are merged in the same cycle, the second over the first's result, with one write.

The requirement says that a pop mark supplies the target to "that core's IP". We read this as the core's current IP as the
block reports it, which is the return record, and not the last IP that compresses later IP packets. The last IP is the
compression base that the trace format defines, and only IP packets write it, in stream order. A pop arrives at least about 10
cycles after the TNT record that holds the return, because the record must pass the formatter, the east port and the
image-walk block first. If a pop wrote the last IP, a later IP packet of the same core would decode against either the old
base or the return target depending on the neighbour's latency.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - clk_core
     - chip PLL, port clk_core
     - 1.25 ns
     - 38 ps
     - 8 ps
     - decode, output, marks, pass-through
   * - clk_rx
     - PCS, port clk_rx
     - 1.6 ns
     - 48 ps
     - 8 ps
     - ingest and the write side of the elastic buffer
   * - scan_clk
     - test pin, port scan_clk
     - 10 ns
     - 300 ps
     - 8 ps
     - shift only

clk_rx and clk_core are asynchronous. The crossings are the elastic buffer's Gray pointers, its reset request and
acknowledge, and in shift mode the OCC programming bits. scan_en is synchronized into each OCC's window logic. Each crossing is
constrained by a maximum delay with the hold check removed, and the reason stands beside the constraint.

Each OCC has three stages. A static multiplexer on test_mode picks the functional clock or the test clock, so the functional
path has no clock gate on it. The test clock is scan_clk ANDed with scan_en, ORed with the functional clock through a clock
gate. The gate's enable is the pulse window ANDed with the inverse of scan_en, so case analysis on scan_en blocks it in shift,
and its test enable is tied low. The pulse window is counted on the raw functional clock. No generated clock is created at the
OCC outputs: the master clocks propagate through them, and each mode selects its path by case analysis on test_mode and scan_en.

Cross-domain exceptions
~~~~~~~~~~~~~~~~~~~~~~~

Every exception between clocks, and every bound on an asynchronous input, is listed below with its reason. The func, shift
and capture rows are the sign-off modes. Layout stands for the constraints that synthesis and the layout flow read, which
leave test_mode and scan_en free and so hold all three modes at once. A bound is a set_max_delay -ignore_clock_latency from
the launch to the first receiving flop, paired with set_false_path -hold on the same paths. In the layout constraints the
elastic buffer's hold waivers are replaced by the two clock-pair rows further down. The last four rows are the crossing
entries of the sign-off configuration, which name the structure that the crossing check expects in the netlist.

.. list-table::
   :header-rows: 1

   * - Modes
     - From
     - To
     - Kind
     - Reason
   * - func
     - test_mode = 0, scan_en = 0
     - both OCC muxes
     - case analysis
     - Both roots take the functional clock, so scan_clk reaches no register and meets neither functional clock.
   * - shift
     - test_mode = 1, scan_en = 1
     - both OCC muxes
     - case analysis
     - Both roots take scan_clk and the pulse gates stay shut. Every register then runs on scan_clk, so the elastic
       buffer's crossings are ordinary scan_clk paths and keep their setup and hold checks.
   * - capture
     - test_mode = 1, scan_en = 0
     - both OCC muxes
     - case analysis
     - Each root passes only the pulses of its own functional clock, and scan_clk is gated off by scan_en.
   * - func, capture, layout
     - u_elastic.write_gray* (clk_rx)
     - u_elastic.u_sync_write_pointer.stage1* (clk_core)
     - bound 1000 ps
     - The write pointer is Gray coded and one bit changes per write, so the bound only has to keep the bits within one
       clk_core period. Hold is not checked because the receiving clock is unrelated.
   * - func, capture, layout
     - u_elastic.write_request* (clk_rx)
     - u_elastic.u_sync_write_request.stage1* (clk_core)
     - bound 1250 ps
     - The elastic buffer's reset request is a level held until the acknowledge returns, so one synchronizer and a bound
       of one core period serve.
   * - func, capture, layout
     - u_elastic.read_acknowledge* (clk_core)
     - u_elastic.u_sync_acknowledge.stage1* (clk_rx)
     - bound 1600 ps
     - The acknowledge is a level like the request and is bounded by one clk_rx period.
   * - func, capture, layout
     - u_elastic.read_request* (clk_core)
     - u_elastic.u_sync_core_request.stage1* (clk_rx)
     - bound 1600 ps
     - The request of a clk_core reset is a level, bounded like the acknowledge.
   * - func, shift, capture, layout
     - rst_core_n
     - u_reset_sync_core.stage*
     - bound 1250 ps
     - The reset is asynchronous at the pin and is not timed against any clock. One core period keeps assertion well
       inside the minimum reset length.
   * - func, shift, capture, layout
     - rst_rx_n
     - u_reset_sync_rx.stage*
     - bound 1600 ps
     - As for rst_core_n, with one clk_rx period.
   * - func, capture
     - scan_in[*]
     - every endpoint
     - bound 1250 ps
     - The tester holds scan_in outside shift, so it is bounded like an asynchronous pin. It still reaches the SI pins,
       whose checks the timer keeps whatever scan_en is.
   * - func, capture
     - every startpoint
     - scan_out[*]
     - bound 1250 ps
     - The tester does not strobe scan_out outside shift.
   * - func, capture, layout
     - through scan_lockup_*/Q (clk_rx)
     - chain 0 in clk_core
     - bound 1250 ps
     - Chain 0 passes from clk_rx to clk_core through its lockup latch. The link only shifts in shift mode, so elsewhere
       it is bounded like a crossing.
   * - shift
     - u_occ_core.prog* (scan_clk)
     - u_occ_core.window_* (raw clk_core)
     - bound 1250 ps
     - The programming bits load on scan_clk in shift, while the window logic that reads them counts on the raw
       functional clock. They are static once shift ends.
   * - shift
     - u_occ_rx.prog* (scan_clk)
     - u_occ_rx.window_* (raw clk_rx)
     - bound 1600 ps
     - As for u_occ_core, with one clk_rx period.
   * - layout
     - scan_clk
     - clk_core, clk_rx
     - clock groups, physically exclusive
     - The clocks meet only in the OCCs' test-mode muxes, and the tester never runs them together, so they are exclusive
       at every register. The sign-off modes separate them by case analysis instead.
   * - layout
     - the four elastic-buffer launches above
     - their first synchronizer stages
     - hold waivers removed (unset_path_exceptions -hold)
     - The waivers name cells, so they would also waive the shift paths between the same flops, where both ends run on
       scan_clk. They are narrowed to the functional clocks by the next two rows, so that hold repair sees the shift paths.
   * - layout
     - clk_rx
     - clk_core
     - hold not checked
     - The clocks are asynchronous. The setup bounds of the crossings stay in force.
   * - layout
     - clk_core
     - clk_rx
     - hold not checked
     - As for the other direction.
   * - layout
     - scan_en
     - u_occ_core.window_sync.stage1* (raw clk_core)
     - bound 1250 ps
     - scan_en enters each OCC's window synchronizer, which counts on the raw functional clock. It only moves in these
       constraints, since every sign-off mode holds it constant.
   * - layout
     - scan_en
     - u_occ_rx.window_sync.stage1* (raw clk_rx)
     - bound 1600 ps
     - As for u_occ_core, with one clk_rx period.
   * - func, shift, capture (sign-off)
     - u_elastic.write_gray*
     - its synchronizer
     - synchronizer
     - Gray-coded write pointer of the elastic buffer, clk_rx to clk_core.
   * - func, shift, capture (sign-off)
     - u_elastic.write_request, read_acknowledge, read_request
     - their synchronizers
     - synchronizer
     - Levels of the elastic buffer's reset handshake, each held until the other side answers.
   * - func, capture (sign-off)
     - rst_core_n, rst_rx_n
     - the reset synchronizers
     - reset
     - The resets are asserted at once and released through reset synchronizers. Test mode has no reset bypass, so shift
       has no entry.
   * - func, capture (sign-off)
     - scan_in
     - u_occ_core.prog, u_occ_rx.prog
     - static
     - The OCC programming bits are written only in shift and hold their value while scan_en is 0.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a two-flop reset synchronizer.
Datapath flops use the synchronized reset synchronously or have none, because the kit's scan flops have no asynchronous reset.

So a fall of a reset pin reaches the registers in two steps. The pin sets the synchronizer's flops asynchronously, within
a bound of one clock period (1,000 ps for clk_core at 1 GHz, 1,250 ps at 800 MHz) that the constraints give the pin. The
synchronizer's output then reaches each register's D pin as an ordinary clocked path, which the timer holds to one period
less the clock latency of the synchronizer and the flop's own clock-to-output delay. Only the set arc in between is not
timed, because the timer does not time through preset and clear arcs (a trial bound from rst_core_n through the
synchronizer to the registers behind rec_valid and cap_out_ctrl matched no path in the sign-off). For the synchronizer's
flop (DFFASRHQNx1) the Liberty view gives that arc about 90 ps at SS, less than its clock-to-output delay of about 100 ps,
which the clocked path already counts. A fall at
time t therefore reaches every D pin before t plus two periods less the synchronizer's clock latency, so the third
clk_core edge after the fall always takes it, and the first two may or may not. The Interface specification (Resets) gives
that edge for rec_valid and cap_out_ctrl.

The elastic buffer's pointers are never cleared by a reset directly, because a Gray pointer that jumps to zero changes several
bits at once and the other side could read a wrong value. A reset of either domain raises a request that the other domain sees
only through two ordinary flops, so the surviving domain's logic never changes asynchronously. The clk_rx side stops taking
words at once. The clk_core side may go on reading until it clears, because the write pointer stays valid until the
acknowledge. It then clears its read pointer and its copy of the write pointer and acknowledges, and the clk_rx side clears its
write pointer only when it sees the acknowledge. The dispatcher then marks every core out of sync.

The minimum reset length is 16 clk_rx cycles (25.6 ns). The handshake needs the request synchronizer (up to 3 edges of the
receiving clock), the clear and acknowledge (1 edge), and the acknowledge synchronizer (up to 3 edges of the other clock),
which is about 4 clk_core plus 4 clk_rx cycles, or 11.4 ns, so the minimum length leaves more than twice that.

Modes
-----

The modes are func, shift and capture, selected at the ports (Interface specification, Modes). In capture each OCC passes its
programmed pulse pair of its own clock, one domain per pattern. The two programming bits of each OCC are hold flops at the head
of that domain's first scan chain, so they load in shift and keep their value in capture.

Budgets
-------

Throughput
~~~~~~~~~~

The port carries one 8-byte word every 1.6 ns, or 5.0 GB/s. Each lane parses 4 bytes per cycle at 800 MHz, 3.2 GB/s, so the
two lanes give 6.4 GB/s for any packet mix, and the dispatcher reads 6.4 GB/s. A single core is limited to its lane's 3.2 GB/s.
A balanced load asks 2.5 GB/s of each lane, 78% of its rate.

The east port carries one record of four slots per cycle, 3.2 G slots per second. A word of ordinary trace (TNT bits merged per
word, an IP packet every few words) asks one to two slots. An IP-dense stretch of 3-byte IP packets between short TNT packets
asks six slots per word, 4.7 slots per cycle at the port rate, which is more than the output can take. Such a stretch is
absorbed by the per-core queues (512 words) and the output buffer (256 records), and the average rate must stay below four slots
per cycle.

Pop latency
~~~~~~~~~~~

A pop must be queued within 5 core cycles of the mark's port register. The mark is registered at edge 0, the core's pointer and
count are read and the SRAM address is presented in cycle 1, the SRAM reads at edge 2 (218 ps typical, 240 ps with the 10%
derate), and the return record is written into the return queue at edge 3, which leaves two cycles of margin.

Last-IP loop
~~~~~~~~~~~~

The loop is a flop, the 16:1 read, two chained byte merges, the IP-valid check and the clock-gate enable and write, within
1.25 ns less 38 ps of uncertainty and 5% OCV.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Port group
     - Clock
     - External delay
     - Left inside (period less delay and uncertainty)
   * - rx_*
     - clk_rx
     - input 640 ps
     - 912 ps
   * - rec_ready
     - clk_core
     - input 620 ps
     - 592 ps
   * - rec_valid, rec_data
     - clk_core
     - output 560 ps
     - 652 ps
   * - mark_*
     - clk_core
     - input 560 ps
     - 652 ps
   * - cap_in_*
     - clk_core
     - input 500 ps
     - 712 ps
   * - cap_out_*
     - clk_core
     - output 680 ps
     - 532 ps

The capture-write bus has a full cycle between its stages, and its input and output budgets leave 750 and 570 ps inside
the block, so each of its three paths can take the 185 um run from north to south. Placement puts most bits of both stages
toward the south pins, so the input path carries the run.

Clock tree
~~~~~~~~~~

Insertion delay is at most 350 ps from each clock pin, OCC included, and skew at most 80 ps per domain and mode. We aim
at 330 ps and 60 ps, so that the top has some room when it balances its neighbours to the block. The clk_core pin is at the
middle of the east edge and its OCC at the die centre, 90 um away. A BUFx24 at the pin drives a 0.16 um wire on M6 and M7 to a
BUFx16f three quarters of the way, which drives the OCC's multiplexer, its clock gate and its window flops, so that the clock
arrives at the OCC about 55 ps after the pin at SS. The tree builder had put three buffers on that wire (85 ps). The OCC adds
about 20 ps in func, through its multiplexer, and about 57 ps in capture, where the clock also passes its gate and the OR with
scan_clk.

Below the OCC the tree builder's tree takes over. Its nets that reach no register (the trunk) are routed on M6 and M7 with a
rule of double spacing. ASAP7 allows no double-width wire there (the legal widths jump from 0.032 to 0.16 um), and the 0.16 um
width on every trunk net raised capture insertion to 367 ps, so only the root wire is wide. The latest registers sit behind
the clock gates of the packer slots, whose branches have a gate and two buffer stages more than a free leaf. The first buffer
behind every clock gate is therefore a BUFx16f. The tree is built to the 45 ps clock-path slew limit of the constraints at
SS, and the driver of any clock net that the estimate puts over 40 ps is sized up after the tree.

Each SRAM clock pin has a BUFx12f of its own, fed from the input of a leaf buffer of the register tree that arrives near the
tree's median. It stands halfway between that leaf and the pin, since the wire of up to 75 um to a return-stack macro would
otherwise load the tree. The SRAM views are typical only, so their 50 ps hold time is not scaled to the fast corner. The flow
therefore keeps 12 ps more hold uncertainty at every SRAM clock pin (20 ps in all), which leaves at least 10 ps of hold at FF
at every SRAM input in the flow's timing and at sign-off.

The routed tree gives at most 323.6 ps of insertion (capture, clk_core) and 41.3 ps of skew (run second_signoff). With
the spare flops of release 1.1 among its sinks it gives 331.1 ps and 49.5 ps, and 44.2 ps of clock-path slew at most
(run release_1_1).

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The macros take 10,432 um2 (two regfiles of 281 um2, four 128x64 of 361 um2 and twelve 256x64 of 702 um2). Synthesis gives
7,329 um2 of standard cells, so 52% utilization gives a core of 34,197 um2. The macro plan sets its width at 184.36 um, so the
core is 185.49 um tall (aspect 1.006, taller than wide along the capture-write bus), and the die, with 1.08 um on each side for
the pins, is 186.516 x 187.650 um (about 35,000 um2). This outline is the one at RTL freeze.

Scan
~~~~

There are 32 scan chains of at most 500 flops, which hold 16,000 flops, so the per-core state is kept lean. Chain 0 starts
with the clk_rx domain's flops and continues into clk_core flops through one lockup latch. Chains 1 to 31 hold clk_core flops
only. The OCC programming bits stand at the head of chain 0 (clk_rx) and chain 1 (clk_core). No chain ends on a synchronizer's
first stage, and clock-gate test enables are tied to scan_en except inside the OCCs. The kit's scan flops have only an inverted
output, so every link inverts, except the link from bit 0 to bit 1 of each OCC's programming bits, where an inverter keeps the
shift that the Interface specification (Modes) gives. scan_en reaches its 13,437 SE pins (scan flops and clock gates) through a
tree of 372 buffers that placement repair builds.

The chains are stitched by location after global placement, so that placement sees their wires, and stitched again once the
clock tree stands. The second order goes leaf by leaf, the leaves in serpentine order of their flops' centre, and within a
leaf from the latest clock to the earliest, so that a link never captures later than it launches. Only a link between two
leaves can then see real skew. On the first order most links joined flops of different leaves, and 4,317 of them carried a
hold buffer (run first_signoff). Now 12,599 of the 13,260 links between flops stay within one leaf, and 498 carry a hold
buffer (run second_signoff). The heads, lengths and the rules above are kept, so the OCC programming table does not change.

Entry into capture
^^^^^^^^^^^^^^^^^^

The tester drops scan_en while scan_clk is low, and each OCC counts functional edges from the first one that its window
synchronizer samples low. Edges 1 and 2 pass scan_en through the synchronizer, edge 3 opens the OCC's clock gate, and edge 4
is the first capture pulse. No sign-off mode times this, because each mode holds scan_en constant. By edge 4, scan_en must
have settled at every pin it reaches: the SE pins of the scan flops and of the clock gates in the tree, the enable of the
OCC's own clock gate (the window ANDed with the inverse of scan_en), and the hold multiplexers of the OCC programming bits,
which are clocked from the OCC output and so see edge 4 first.

We count time from scan_en's transition at its pin. The worst case is the one in which the synchronizer's first stage takes
the new value at the earliest edge, with scan_en arriving there just at its setup time. If scan_en reaches that stage at
a_sync, the stage's setup is S_sync and its late clock insertion is L_sync, edge 1 leaves the clock pin at
t1 = a_sync + S_sync - L_sync. Edge 4 leaves it three periods later, so a pin with early clock insertion L and setup S
(both at SS) must see scan_en by

    t1 + 3 T + L - S - U

where T is the period and U the clock's setup uncertainty. The budget of a domain is the smallest of these over its pins.
The gating check where scan_en meets scan_clk inside the OCC is left out, because scan_clk stays low and scan_en never
reaches a clock there. With the routed layout of run second_signoff, the budgets are:

.. list-table::
   :header-rows: 1

   * - Term
     - clk_core (ps)
     - clk_rx (ps)
   * - scan_en at the synchronizer's first stage (a_sync)
     - 474.5
     - 422.0
   * - Setup of the first stage (S_sync, DFFHQNx1)
     - 19.3
     - 19.1
   * - Late clock insertion at the first stage (L_sync)
     - 304.7
     - 283.9
   * - Edge 1 at the clock pin (t1)
     - 189.1
     - 157.2
   * - Three periods (3 T)
     - 3750
     - 4800
   * - Early clock insertion at the tightest pin, the OCC gate enable (L)
     - 63.0
     - 40.1
   * - Setup of the OCC gate enable (S, ICGx4)
     - 44.1
     - 38.1
   * - Setup uncertainty (U)
     - 38
     - 48
   * - Budget
     - 3920.0
     - 4911.1
   * - Latest arrival of scan_en
     - 765.7 (a scan flop SE pin)
     - 562.1 (an OCC programming bit)
   * - Margin
     - 3154.3
     - 4349.1

A scan flop sits lower in the tree, so its own limit is later: on run second_signoff the earliest clk_core flop clock
is at 282.2 ps in capture, against 63.0 ps at the OCC gate.
The check is ``make scan-enable-report``, which recomputes each term from the final layout and its extracted wires, holds
every pin to its domain's budget, and fails if it finds fewer scan-flop SE pins than scan flops.

Floorplan
---------

Lane 0 takes the north half and lane 1 the south half, mirrored about the horizontal centre line. Each lane's four
return-stack macros form a row along its die edge west of the corridor, next to its last-IP array. The elastic buffer sits at
the middle of the west edge with the ingest registers beside it, and the dispatcher and the four reassembly macros (two per
lane, either side of the centre line) sit just east of it. The output buffer is a 2x2 block at the middle of the east side with
its pins facing the formatter, and the east port registers run in a strip along the east edge. A macro-free corridor about
20 um wide runs from the north edge to the south edge between the return-stack rows and the output buffer, with the
capture-write pins over it and a partial placement blockage that keeps room for its repeaters. Placement is free to put the
bus's two stages anywhere along it, and puts most bits of both toward the south pins, so the long north-south run falls in
the input path from cap_in to stage 1 (Port budgets). The return-stack rows take the west part of the north and south edges rather than the middle third,
because four macros with their pin channels need about 72 um, which sets the core width together with the corridor, the
output buffer and the east strip (184.36 um).

The OCC of clk_core stands in the rows nearest the die centre from the floorplan on, and is held there through global
placement, which would otherwise pull it toward the test pins on the west edge. It is fed from the clk_core pin at the middle
of the east edge (Clock tree), and the SRAM clock pins hang on the register tree. The OCC of clk_rx sits beside the elastic buffer. The power grid has M1 and M2 rails, an M5 and M6 mesh
that crosses the macros' M4 supply pins, and M7 and M8 straps, with the block's supply pins on M8. Signals stay on M1 to M7.

Spare cells
~~~~~~~~~~~

The layout carries clusters of spare cells, so that a functional fix after the base layers are fixed needs new metal
masks only. A cluster stands in one row, 6.05 um wide, and holds these cells, all in LVT like the flops:

.. list-table::
   :header-rows: 1

   * - Cell
     - Name in the cluster
     - Inputs
   * - INVx2, BUFx4
     - inv, buf
     - tied low
   * - NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x1
     - nand2, nor2, and2, or2, xor2
     - tied low
   * - AOI21x1, OAI21x1
     - aoi21, oai21
     - tied low
   * - ICGx1 (clock gate)
     - icg
     - CLK, ENA and SE tied low
   * - SDFHx1 (scan flop)
     - flop
     - D tied low, CLK on the clock root, SI and SE in its scan chain
   * - TIELOx1, TIEHIx1
     - tielo, tiehi
     - the TIELO holds the cluster's inputs, the TIEHI output is left open for a fix that needs a 1

Every spare is named ``spare_xI_yJ_KIND``, where I and J give the grid point in quarters of the grid pitch from the
core's south-west corner. Gate outputs are left open. The gates have drives of 1 to 4 from cells that the flow may
use (none is on its don't-use list), strong enough for the 30 um detour below, and the flop and the clock gate are the
ones that scan and the clock gates use.

The clusters stand on a grid of 6 by 6 cells over the whole core, 30.73 um wide and 30.92 um tall, one at each cell's
centre. Where the logic of release 1.0 filled at least 40% of a grid cell, the cell is split in four, with a cluster at
each quarter point. These are twelve cells, over the lanes, the dispatcher and the formatter. A point that falls on a
macro moves to the nearest free row within a quarter pitch, and a point with no row that near is dropped. That leaves 70
clusters on 72 points, since two points lie inside the return-stack rows. The corridor and the port strip get their
clusters like every other region.

The pitch follows from how far a fix can reach at SS. A fix takes a signal from a register or gate to the nearest
cluster and back. On the grid that is at most one pitch each way (half a pitch in x and half in y), 30.8 um, or 15.4 um in
a split cell. With the kit's signal wire values (32.3 ohm and 0.173 fF per um) and the weakest driver of such a detour,
a register's output at about 5.1 kOhm, the Elmore delay of the way out is 30 ps, and of the way back from an INVx2 at
about 2.5 kOhm, 16 ps: 46 ps in all, or 22 ps in a split cell. On the routed release 1.0, the median setup slack of the
register ends in each grid cell lies between 302 ps (the formatter east of the corridor) and 1,109 ps, and one in ten
ends has less than 256 ps. A detour of 46 ps therefore fits the typical path of every region, and a pitch up to about
140 um would. The grid is finer than timing needs so that every register has a cluster within 31 um, and finer still
where most of the logic is.

The 70 clusters add 910 cells, 1.8% of the 51,691 cells of release 1.0, and 114 um2, 1.3% of its 8,988 um2 of
standard cells. That is 0.33 points of core utilization. Their leakage and the clocks of the 70 flops add to the power.

Each spare flop is a scan flop on a free clock root. The 64 clusters in the clk_core domain put their flop on the net
that the clk_core OCC drives, ahead of every clock gate, so that a fix can use it with no clock change. The six clusters
in the clk_rx region at the west edge, where the ingest registers and the write side of the elastic buffer stand (x 10 to
27 um, y 80 to 123 um), put it on the OCC output of clk_rx. The flops are stitched into the chains by location like
every other scan flop, so they stay testable and their test patterns load them like any register. The chains then hold
417 and 418 flops. Chain 0 holds the 171 clk_rx flops, then the lockup latch, and the OCC programming bits keep their
places at the heads of chains 0 and 1, so the OCC programming table is unchanged.

The clusters are placed and fixed after global placement, before the OCC cells are released and the chains are stitched.
Global placement is then the same as without them, and legalization only moves the cells that stood on a cluster.
Fixed before global placement, the clusters had moved the packer slots' registers apart from their clock gates, and the
routed tree broke the 45 ps clock-path slew limit and 350 ps of insertion (run spares_first). The spare gates, ties and tie nets are marked
don't-touch. The flops are not, since the tree builder must buffer their clock.

Fill
~~~~

Every gap in the rows is filled with decap cells where one fits, from DECAPx10 down to DECAPx1, and with plain fillers
where none does. Each takes the threshold voltage of the cell to its left, since each threshold voltage has its own
implant layer. The decaps carry first metal inside, so the fill goes in before detailed routing, and again before the
ECO's routing, so that the router keeps its spacing to it.

Changes after tape-out
----------------------

A fix in metal starts from the spare-cell list of the hand-off set, which gives each spare's instance, cell, place,
cluster and clock. It takes the nearest cluster with the cells that the fix needs, takes their inputs off the cluster's
tie net, and connects them and their outputs into the changed logic. Only the wires change: every cell, decap and filler
keeps its place, so the base layers stay as they are. A fix that needs a register uses the cluster's flop, which is
already on its domain's clock and in a scan chain. One that needs a gated clock uses the spare clock gate, whose CLK must
be taken from a clock net, and is then a clock change that must be timed again at every corner. After the fix, the
final netlist is proved equal to the fixed RTL, and the layout is held by a sign-off configuration whose frozen table
keeps the base layers.

Release 1.2: counting ignored configuration writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 counts every configuration write that the block ignores in discarded_words (Interface specification,
Configuration). It is made on the release 1.1 layout in metal only. The RTL change adds one term to the counter's
enable in the dispatcher:

.. code-block:: verilog

    wire config_global  = in_data[7:2] == 6'd0;
    wire config_ignored = word_present & is_config & ~config_global & ~config_decode;

and the counter counts ``trace_discard || config_ignored`` while it is below its maximum. Only the 32 registers of
discarded_words change their next state. The release 1.1 layout already holds every signal that the term needs, so the
fix taps existing nets and adds no register:

.. list-table::
   :header-rows: 1

   * - Signal
     - Release 1.1 net
     - Driver
   * - address bit 2 and bit 3 low
     - _011138_, _011139_
     - QN of u_elastic.word_data[2] and [3]
   * - address bits 7:4 zero
     - _018398_
     - AND4 _050598_
   * - configuration word valid (tag 63, word present)
     - _018359_
     - AND3 _050559_
   * - decode_control in range (the dispatcher's config_decode)
     - _018361_
     - AND2 _050561_
   * - counter below its maximum
     - _021334_
     - OR4 _053533_
   * - release 1.1 count enable (trace word discarded, counter below its maximum)
     - _021336_
     - AND3 remap4602

Five spare gates make the new enable, ``count = enable_1_1 | (ignored & below_maximum)`` with
``ignored = valid & ~(address[7:2] == 0 | decode_in_range)``:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Inputs
     - Output net
   * - address bits 3:2 zero
     - AND2x2
     - _011138_, _011139_
     - eco_address_low_zero
   * - no register at the address
     - AOI21x1
     - A1 eco_address_low_zero, A2 _018398_, B _018361_
     - eco_address_unclaimed
   * - ignored configuration write
     - AND2x2
     - _018359_, eco_address_unclaimed
     - eco_config_ignored
   * - inverted count enable
     - AOI21x1
     - A1 eco_config_ignored, A2 _021334_, B _021336_
     - eco_discard_count_n
   * - count enable
     - INVx2
     - eco_discard_count_n
     - eco_discard_count, which takes every load of _021336_

Each gate takes the nearest spare of its kind to the cells that it joins. The decode side stands at x 20 to 27 um, y 95
to 102 um, and the counter's enable at x 75 to 80 um, y 95 to 102 um. The plan's nearest clusters are x3_y13 at (22.4,
101.5) for the first two gates and x9_y13 at (69.3, 101.5) for the last two. The middle AND2 joins both sides, and
its nearest free AND2 is the one at x9_y13. The fix uses 5 of the 910 spares, in two clusters.

The nets whose pins change are the five new ones, the six tapped nets, the old enable _021336_ (its loads move), and the
tie nets of the two clusters, 14 in all. Each is routed again, and nothing else may move, so the bound on rerouted nets
is 14. The tapped nets and tie nets lie on M1 to M4 in release 1.1, and the new nets run at most about 50 um, so the new
wires keep to M2 to M4. The masks that change are then M1 to M4 and V1 to V3: M1 and V1 because old pin access and the
tie nets' links go, M2 to M4 and V2, V3 for the new wiring. V4 and every layer above stay as they are.

The detour's delay against the slack at SS, from release 1.1's reports:

* The old enable path (the core-enable select into the counter) has 254.1 ps of slack. Its enable arrives at 876.8 ps
  and needs 358 ps more to the counter's D pins. The fix adds the AOI21 and the inverter, about 25 ps each, and the way
  to x9_y13 and back, about 12 um each way. That is about 14 ps of wire from the AND3 (5.1 kOhm into 2.7 fF), less the
  11 ps that the AND3 saves now that it drives one pin instead of five. About 53 ps in all, which leaves about 200 ps.
* The new path starts from the latest tapped net, the decode_control match at 767.8 ps. It runs through the first
  AOI21 and the 47 um from x3_y13 to x9_y13, about 50 ps for an AOI21 into 8.7 fF, and then the AND2, the second AOI21
  and the inverter, about 25 ps each. The enable then comes at about 918 ps, which leaves about 208 ps.
* Hold only gains delay on the new paths. The tapped nets gain one pin and up to 47 um of wire, a few ps on their
  other paths, whose hold slack at FF is 21 ps or more.

Both paths keep about 200 ps against the 1.25 ns period, so the fix needs no buffer and no second cluster for timing.

Run release_1_2 made the fix as planned, with the five spares and 14 rerouted nets above and the masks M1 to M4 and V1
to V3. The old enable path kept 232.9 ps of setup slack at SS, more than estimated, because the AND3 no longer drives
the five loads. The new path kept 200.8 ps, 7 ps under the estimate, because a return-stack macro stands between the
two clusters and the route, held to M4 and below, goes round its north edge (about 74 um against the 47 um taken).
Hold at FF rose on every changed path (runs, release 1.2).

Release 2.0: the 1 GHz grade
----------------------------

The next chip version runs clk_core at 1 GHz, and release 2.0 is a grade of the block for it: a new layout in release
1.2's outline, with the same ports, pin shapes and pin order, and release 1.2's function in its base layers. clk_rx
(625 MHz) and scan_clk (100 MHz) keep their rates, and every target of the requirements stands with clk_core at 1.0 ns.
Releases 1.1 and 1.2 keep their RTL, constraints and layouts, and make builds all three (``LAYOUT_SET=base``, ``eco1``
and ``1ghz``).

Sources
~~~~~~~

The grade's RTL is release 1.2's, the release 1.1 RTL with the release 1.2 patch, plus one change of its own in the
elastic buffer. make applies both patches to a copy in ``build/1ghz/src``, with the locked bench and model patched as
for release 1.2.

The change holds the read side's acknowledge of the reset handshake four clk_core cycles after its request falls,
instead of two. At 800 MHz two cycles were 2.5 ns, and the ingest took its first word 6 or 7 clk_rx cycles after a
reset of clk_core alone. At 1 GHz they are 2 ns, and in some phases of the two clocks the ingest took a word at the fifth
clk_rx edge, one before the 6 to 15 that the Interface specification (Resets) gives. The bench's reset test showed it
with seed 3 (``BENCH FAIL reset kind 1 offset 1.55: port word 3470 taken at clk_rx edge 5 after the release``) and five
more of seeds 1 to 40. With four cycles, seeds 1 to 60 pass. No path report at 1 GHz called for an RTL change, since
the layout closed with the flow's own repair (runs, Closing the 1 GHz grade), so the lanes' parse, the packer and the
path between them keep release 1.2's logic.

Cycle rules
~~~~~~~~~~~

The cycle rules hold as written, since no register moved. Each is checked on the grade's RTL by the bench at 1.0 ns:

.. list-table::
   :header-rows: 1

   * - Rule
     - Check at 1.0 ns
   * - One-cycle last-IP update for back-to-back updates of one core
     - Every bench run compares each target record with the model, among them the IP-dense stretch of workload seed 1
       and the IP examples of decode seed 6, which hold a few hundred back-to-back updates of one core per lane. The
       loop's timing at 1 GHz is in the release record (Last-IP loop).
   * - A pop mark at that core's IP within 5 core cycles, SRAM read included
     - Every run ends with ``pop latency: worst 3 cycles over N pops`` and fails above 5; the SRAM reads at the second
       edge (240 ps with the 10% derate, inside the 1.0 ns cycle).
   * - Exactly two cycles through the pass-through bus
     - Every run compares cap_out with cap_in two clk_core edges earlier, at every edge from the second after reset.
   * - 4 bytes per cycle per lane
     - Workload seed 1 gives ``FIGURE port_gbps 5.000`` and ``FIGURE dropped_words 0``. Each lane parses 4.0 GB/s at
       1 GHz, 8.0 GB/s for both, and a single core is limited to its lane's 4.0 GB/s. The port's 5 GB/s stays the
       throughput, so the bench cannot offer the parse capacity itself.

Constraints
~~~~~~~~~~~

The grade's constraints (``constraints/1ghz``) are arranged as release 1.2's, by clock and interface, in files of their
own. clk_core has a period of 1,000 ps. Every bound written as one clk_core period becomes 1,000 ps: the core reset, the
scan pins and the lockup latch outside shift, scan_en into the core OCC's window synchronizer, the OCC programming bits
in shift and the elastic buffer's reset request. The Gray write pointer's bound drops to 800 ps, below the new period,
so that its bits still land well inside one clk_core cycle. Bounds of one clk_rx period stay at 1,600 ps. The interface
budgets keep their values in ps, so the room inside the block shrinks by 250 ps on every clk_core port:

.. list-table::
   :header-rows: 1

   * - Port group
     - External delay
     - Left inside at 1 GHz (period less delay and 38 ps)
   * - rec_ready
     - input 620 ps
     - 342 ps, to registers and to the output clock gates' enables (ICG setup about 44 ps at SS)
   * - rec_valid, rec_data
     - output 560 ps
     - 402 ps
   * - mark_*
     - input 560 ps
     - 402 ps
   * - cap_in_*
     - input 500 ps
     - 462 ps
   * - cap_out_*
     - output 680 ps
     - 282 ps
   * - rx_* (clk_rx)
     - input 640 ps
     - 912 ps

Layout
~~~~~~

The floorplan takes release 1.2's die and core (186.516 x 187.650 um, 1.08 um margin) instead of sizing them from the
netlist, and every pin takes the layer and rectangle of release 1.2's final layout from a table written from it
(``grade_1ghz/pins_release_1_2.csv``). Synthesis runs with the same script at 1.0 ns and gives 7,367 um2 of cells, 52.1%
starting utilization with the macros, within the half point of the 52% target. Macros, grid, taps, spares and fill
follow the release 1.1 plan, with a spare plan of the grade's own.

The two stages of the capture-write bus are held to the ends of the corridor by two regions, stage 1 in the north 16 um
beside the cap_in pins and stage 2 in the south 16 um beside the cap_out pins, so the north-south run falls between the
stages, which have the whole cycle for it, and cap_out keeps most of its 282 ps. cap_in then reaches its registers in a
few um and needs hold buffers at FF. The other port registers are left to the timing-driven placer, and the port-path
slack of every group is in the release record.

Timing is closed by the flow's own repair, which swaps cells to SLVT by slack and sizes them, at placement, after the
clock tree and once more on the global routes, where the packer's completion path into the output data registers read
up to 90 ps worse than at the tree. The clock tree is release 1.1's with three additions for the grade. Clock gates and
buffers with a pin over 37 ps on the estimate are raised a size (ICGx5 to ICGx8DC for gates), since routed clock nets
came out up to 5 ps slower than estimated against the 45 ps limit. SRAM clock feeds over 25 um from their pin are
raised a size, and the one return-stack feed that legalization leaves 50 um from its pin gets a BUFx16f repeater 10 um
from the pin.

Run release_2_0 gave +29.6 ps of setup at SS in func and capture, in lane 1's parse, and +4.6 ps of hold at FF; 322.4 ps
of insertion at most (capture clk_core), 40.8 ps of skew and 41.4 ps of clock-path slew by the own clock report; 5.1%
SLVT cells; 1.40% of static IR drop with the macro powers scaled to 1 GHz; and 104.55 mW on the workload, against
86.07 mW for release 1.2 at 800 MHz (runs, Release 2.0).

Release 2.1: power recovery at 1 GHz
------------------------------------

The 1 GHz grade draws 104.55 mW on the workload (run release_2_0), and the probe's enclosure has no fan. Release 2.1
brings it to at most 80 mW on the same workload at 1.0 ns as a drop-in part for release 2.0: the same outline, ports,
pin shapes and pin order, release 2.0's function and every target of the requirements at 1 GHz. Releases 1.1, 1.2 and
2.0 keep their sources and layouts, and make builds all four (``LAYOUT_SET=1ghz_lp`` for this one).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-report`` splits the sign-off's power by instance into macro groups and cell groups, and reads each macro
clock pin's access duty from the workload's activity. On release 2.0's layout (the sign-off folder of run
record_2_0) it gives:

.. list-table::
   :header-rows: 1

   * - Group
     - Clock-pin energy (internal), mW
     - Leakage and fixed macro power, mW
     - Enable high on the workload
   * - Return stacks, 8 x 256x64
     - 21.53
     - 16.03
     - 1.8 to 2.2%
   * - Reassembly banks, 4 x 128x64
     - 10.79
     - 5.52
     - 30.9 to 31.1%
   * - Output buffer, 4 x 256x64
     - 10.76
     - 8.02
     - 8.4%
   * - Elastic buffer register files, 2 x 128x64
     - 8.76 (read 5.38, write 3.38)
     - 2.76
     - read 62.0%, write 99.3%
   * - Cells: clock tree, sequential, combinational
     - 4.80, 9.27, 6.26
     -
     -

Every macro clock pin sees every edge of its clock (edge share 1.000), so each 256x64 or 128x64 macro draws 2.69 mW of
clock-pin energy whether its enable is high or not, and each register file 4.38 mW. The sign-off adds a fixed 30.0 mW
for the macros' own power, which no change here can touch.

A macro that sees an edge only when its port is enabled would draw its clock-pin energy times its duty. From the table
the estimate before the change is 21.1 mW saved on the return stacks, 7.4 on the banks, 9.9 on the output buffer and
2.0 on the register files' read side (their write clocks stay enabled, since the workload fills every port cycle),
40.4 mW in all, which takes the workload to about 64.2 mW with the gates' own few microwatts.

The change
~~~~~~~~~~

Release 2.1's RTL is release 2.0's with a patch of its own (``grade_1ghz_lp/rtl.patch``), which make applies to a copy
in ``build/1ghz_lp/src``. Each SRAM wrapper gets a ``ptd_clock_gate`` (the kit's ICG) in front of each macro clock
pin, 20 in all, enabled by that port's own access enable: ce_in for the 16 single-port macros, wen_in for a register
file's write clock and ren_in for its read clock. The gate's test enable is scan_en, as for the block's other gates, so
shift clocks every macro as before. The macro keeps its enable, so a gated edge and an enabled edge do the same thing,
and a macro whose enable is low changes neither its contents nor its read data. No register moves, so the cycle rules
hold as release 2.0 checks them, on the new RTL with the same bench runs: pop latency worst 3 of 5 cycles, the
pass-through compared at every edge, and the workload at 5.000 GB/s with no dropped word.

``make wrapper-proofs`` shows each gated wrapper equal to the ungated one at every cycle, contents and read data, with
the block's macro models, and shows a copy gated by the wrong enable failing.

Clock tree
~~~~~~~~~~

No gate can drive a macro clock pin over its feed wire, so the gate stands one level up the tree. The tree stage hangs
each macro pin on the register tree with its own feed buffer as before, and then puts the macro's gate on the input of
the driver of the leaf buffer that the feed taps, driving the feed buffer (and a return-stack macro's repeater). The
branch keeps its stage count: gate, feed buffer and pin instead of the leaf's driver, feed buffer and pin. The gate
stands beside that driver and is sized for its wire to the feed buffer, ICGx2 up to ICGx5, one size for each 10 um.

Placement times with ideal clocks, so the layout's constraints give each gate's clock pin a latency of -130 ps until
the tree is built, the lead that the gate, the feed buffer and its wire give it over the macro pin.

The formatter's gated branches spread their leaf buffers over up to 67 um, and on the first routed layout nine of
their inputs reached 45 to 56 ps of clock-path slew, where the tree stage's estimate had them at 26 to 43 ps. Their
drivers were already BUFx16f and BUFx24, so the routed wire on M5 to M7, with its via stacks, was at fault. Release
2.1 mends them on the extracted wires in three ECO stages after the routed layout's hold ECO, each reading the
wires that the one before left: a clock buffer under BUFx16f with a pin over 43 ps is raised a size, a larger one
gets a twin beside it, fed from the same net, which takes over the farther half of its loads, a buffer left with one
far load moves halfway to it, and a register clock gate is raised a size. Each stage also pads the hold ends that it
leaves under 5 ps at FF, as release 2.0's ECO does. Raising drivers, or placing a twin out towards its loads,
lengthened the net above and moved the excess there, and a builder limit on tree wires of 45 um met the slew but took
capture insertion to 351.6 ps (runs, Closing release 2.1).

Results
~~~~~~~

Measured on run release_2_1 and the own checks of its layout (DEF MD5 2fbb7cf33dc7068150ffe008b5b3d01c, the layout of
run record_2_1):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.0, mW
     - Estimate, mW
     - Release 2.1, mW
     - Edge share of the macro clock pins
   * - Return stacks
     - 37.57
     - 16.5
     - 16.49
     - 1.8 to 2.2%
   * - Reassembly banks
     - 16.34
     - 8.9
     - 8.91
     - 30.9 to 31.1%
   * - Output buffer
     - 18.78
     - 8.9
     - 8.93
     - 8.4%
   * - Elastic buffer register files
     - 11.53
     - 9.5
     - 9.46
     - read 62.0%, write 99.3%
   * - Clock tree, sequential, combinational cells
     - 20.34
     - 20.4
     - 20.45 (4.73, 9.32, 6.41)
     -
   * - Total on the workload
     - 104.55
     - 64.2
     - 64.24
     -

Every macro clock pin now sees its clock's edges only in its access share, the same share as its enable. The cells
draw 0.11 mW more, from the 20 gates and the twins, and the macros' fixed 30.0 mW and leakage stand. Register gating
(the plan's fourth lever) was not needed.

The gate enables meet setup at SS with +70.6 ps at the least (return stack 1, macro 2, from the mark port's tag
register), each gate's clock leading its macro pin by 53 to 75 ps in func, against the 130 ps that placement assumed.
Hold at the macros' inputs at FF is +17.1 ps at the least (a reassembly bank's write data), against the about 10 ps of
release 2.0 (design review, finding 17), since each branch keeps its stage count. Insertion is 342.4 ps at most (capture
clk_core) and skew 58.8 ps, and every clock pin is under 45 ps of slew at both corners (44.1 ps at SS). Two of the
output buffer's macro pins are the latest capture sinks, 7.6 ps under the limit. The release record (runs, Release 2.1)
has every figure against release 2.0.

Release 3.0: the 40-core derivative
-----------------------------------

A probe for hosts of up to 160 cores takes four slices of 40 cores, and release 3.0 is that slice: release 2.1 at
``CORES_PER_LANE`` = 20, the top of the range that the requirements accept, with the port's 5 GB/s, 1 GHz, the gated
macro clocks and every target of the requirements unchanged. It is a derivative, not a drop-in part. It keeps the top
module, the ports, their edges and their order, and has its own outline, pin coordinates and hand-off set. make builds
it with ``LAYOUT_SET=40core``, and releases 1.1 to 2.1 keep their sources and layouts.

What C = 20 changes
~~~~~~~~~~~~~~~~~~~

The RTL already took the parameter, so the derivative's RTL is release 2.1's with a patch of one hunk
(``derivative_40core/rtl.patch``) that sets the top's default to 20. The sign-off's bench overrides no parameter, so
the default is what synthesis and the bench both see. No path or bench report called for another hunk.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 2.1 (C = 16)
     - Release 3.0 (C = 20)
   * - Tags in range, discarded, configuration
     - 0 to 31, 32 to 62, 63
     - 0 to 39, 40 to 62, 63
   * - Return stacks
     - 8 x 256x64, four per lane
     - 10 x 256x64, five per lane (four cores each), 64 entries per core
   * - Reassembly buffer
     - 4 x 128x64, 16 words per core
     - the same macros, 12 words per core
   * - Elastic buffer, output buffer
     - 2 register files, 4 x 256x64
     - unchanged
   * - Macros, gated macro clock pins
     - 18, 20
     - 20, 22
   * - Synthesized cells, registers (1 GHz script)
     - 45,678, 13,307
     - 49,193, 14,545
   * - Cells in the routed layout (logic, without fill and taps)
     - 54,310
     - 58,113
   * - Scan
     - 32 chains of 417 or 418
     - 32 chains of 456 or 457

The lanes pad their per-core arrays to 32 entries and read zero past the last core, so each per-core read grows from
16:1 to 32:1. The fifth stack macro of a lane serves cores 16 to 19 and sits in a generate block of its own
(``u_return_stack0.stack_ram4.u_stack_ram4``). The return stack has at most five macros, so counts above 20 per lane
leave the upper cores without a stack. Nothing guards against that at elaboration, and a copy at 24 cores per lane
fails the returns test.

Sizes
~~~~~

The plan put the derivative at 46,775 cells and 14,024 registers with the 800 MHz synthesis script. With the 1 GHz
script that the derivative uses, synthesis gives 49,193 cells and 14,545 registers, 3,515 cells and 1,238 registers
more than release 2.1 from the same script, against the 2,523 and 1,238 that the plan expected. The standard-cell area
is 7,949.5 um2, as planned, so the outline and the routed count stand: 58,113 logic cells in the routed layout of run record_3_0b, against
the plan's about 57,000 and the specification's ceiling of 114,000.

Bench and model
~~~~~~~~~~~~~~~

The locked bench and model were written for 32 cores, so the derivative has a patch of its own on them
(``derivative_40core/bench.patch``), on top of the release 1.2 patch. The bench keeps one core count, 20 per lane by
default and ``+cores_per_lane`` for other sizes, and checks it against the RTL's at the port after the first reset: one
non-sync word on each of tags 0 to 62 must give 2C dropped and 63 - 2C discarded words, and a second reset clears the
counters. The model reads core_enable_high for tags 32 to 62, every core mask is 64 bits, out-of-range tags are written
as the core count plus an offset, and held-lane stimulus is sized from the queue depth (12 words at C = 20). A new
phase checks the tag limits: tags 32 to 39 enabled, disabled and decoded, tags 40 and 62 discarded and counted, and
tag 63 configuration, with back-to-back IP updates and a push and pop in consecutive cycles on each of the top cores.
It runs in the ignored run and alone as ``+test=tags``. No check was removed.

.. list-table::
   :header-rows: 1

   * - Run (``make`` target)
     - RTL
     - Result
   * - ``derivative-bench``
     - release 3.0, 40 cores
     - release 2.1's 12 runs and the tag run pass; port_gbps 5.000, dropped_words 0
   * - ``derivative-bench-release-2-1``
     - release 2.1, 32 cores
     - the same runs pass; 5.000, 0
   * - ``derivative-bench-sizes``
     - copies at 24 and 32 cores
     - the same runs pass; 5.000, 0
   * - ``derivative-bench-count-test``
     - release 3.0 left at 16 per lane
     - fails at the count check, as it must

Nothing dropped a word, so the reassembly change that the plan holds in reserve was not needed.

Floorplan
~~~~~~~~~

Five return-stack macros and their pin channels west of the corridor would need a core about 217 um wide. The fifth
stack of each lane therefore stands east of the corridor, one pin channel from it, above (lane 0) and below (lane 1)
the output buffer, with its pins west. Everything else keeps release 2.1's plan: the elastic buffer at the middle of
the west edge, the reassembly macros east of it either side of the centre line, the output buffer on the east side and
the bus stages at the corridor's ends.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 188.19 x 206.82 um (38,922 um2)
   * - Core, aspect
     - 186.03 x 204.66 um, 1.100
   * - Utilization at the floorplan
     - 52.0% (cells 7,949.5 um2, macros 11,837.8 um2)
   * - Corridor (placement blockage, 40% density)
     - x 99.96 to 121.67 um, south to north
   * - Fifth return stacks
     - x 137.67 um, lane 0 on the north edge, lane 1 on the south edge

The pins keep release 2.1's layers, shapes, edges and order. East and west pins move with the centre line by 9.600 um,
whole M4 tracks, north and east pins move out with the die, and the bus pins move by 0.768 um onto the corridor, which
the pin step and the floorplan check find from its placement blockage. ``make derivative-pins-check`` compares the
pin order with release 2.1's final layout.

The spare cells, decap fill and power grid follow release 2.1's rules on the new outline. The spare grid has 72 points
there, six of which fall inside macros, so placement lays 66 clusters of 13 cells (858 cells, against release 2.1's 70
clusters), writes them to the spare plan, and ``make check-spares`` holds the final layout to it. ``make equivalence
LAYOUT_SET=40core`` proves the placed netlist equal to the derivative's RTL, with the 20 macros compared at their pins.

Bus port cells
~~~~~~~~~~~~~~

The first layout (run record_3_0) left each cap_in pin's port cell outside the stage 1 region, 5 to 30 um of wire
from its pin, since the region reached the corridor's end and held only the stage registers. A timing model takes that
wire as a lumped pin load, and ``make compare-views`` found the models' cap_in arcs drifting from the block's with the
wire's length: under 0.05 ps where the first cell stood within 5 um of its pin, up to 1.19 ps at 25 to 30 um, one arc
past its bound. Runs with ideal input ramps on cap_in_data[66] showed that interpolation was not the cause (Integration
notes, Pin wires and the models). Each stage region now stops 4 um short of the corridor's end, and the strip that this
leaves beside the bus pins takes the 264 port cells of that end, about a quarter of its area. The placement step then
holds the port cells where it put them, since the clock tree's legalization otherwise moved 177 of the input buffers
out of the strip. Every cap_in port cell stands within 2.5 um of its pin (1.8 um on average), and the bus's worst arc
uses 0.45 of its bound.

Clock tree
~~~~~~~~~~

The tree follows release 2.1: the clk_core OCC at the die centre, the macro gates one level up from each feed tap, and
the three ECO stages on the extracted wires. One rule is new. The tree's slew pass gives a feed buffer still over 40 um
from its macro pin a repeater, which adds a stage, and on the first routed layout that made lane 0's second return
stack the latest clk_core sink (290.9 ps in func, 4.1 ps after the latest register). A larger gate (ICGx5) gained
nothing, so the gate of a repeated feed now moves one more level up the tree, which keeps the branch's stage count.
On the first layout its macro pin then sat at 262.1 ps, and the latest clk_core sinks were registers of the formatter's
packer; on the release layout two of lane 0's stack pins are the latest, by 2.0 ps (Results).

The layout with the port cells beside their pins moved enough cells that release 2.1's three ECO stages no longer
ended clean. Some registers of the formatter's return entries and packer slots stand far from their clock gates, west
of the corridor for the return entries, so a gated branch can reach leaves 60 um from its gate. Release 2.1's stages give such a buffer a twin beside it, then a twin of the
twin, and only then move one halfway, and the third stage left return entry 5's gate net at 49.9 ps and two of return
entry 0's leaves at 46.8 and 47.7 ps, against 45 ps. On branches under a register clock gate, the derivative's stages
therefore give the loads over 43 ps a twin halfway to them when they are more than 40 um away (the feed rule's
distance), and raise the gate by a size for each 10 um that such a move adds to its net, as the macro gates are sized
for their wires. Four gates went to ICGx6p67DC or ICGx8DC in the first two stages, and the third stage found no clock
pin over 43 ps.

Results
~~~~~~~

Measured by the sign-off on the layout of run record_3_0b (DEF MD5 a563ab9b6356363ea97dd521b80ff827, with the port
cells beside the bus pins) and by its own checks (insertion, own skew, slew, gate enables, macro inputs, hold buffers):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - Setup at SS, func / capture / shift (ps)
     - +25.2 / +25.2 / +706.6
     - +20.8 / +20.8 / +709.0
   * - Hold at FF / SS (ps)
     - +4.1 / +20.8
     - +3.3 / +20.1
   * - Capture insertion, skew (own, sign-off), clock-path slew at SS / FF (ps)
     - 342.4, 58.8 and 63.0, 44.1 / 39.1
     - 324.9, 46.2 and 55.3, 42.9 / 36.4
   * - Static IR drop
     - 1.14% (8.0 mV)
     - 1.12% (7.8 mV)
   * - Wire length (um)
     - 581,321
     - 618,935
   * - Gate enables at SS, macro inputs' hold at FF (ps)
     - +70.6, +17.1
     - +115.5, +17.3
   * - Workload power (mW)
     - 64.24
     - 69.11
   * - SLVT share of logic cells
     - 4.6%
     - 6.7%
   * - Hold buffers
     - 1,820
     - 2,061

The workload power splits into return stacks 20.49 mW (ten macros, each enabled 1.4 to 1.8% of its edges), reassembly
banks 8.88, output buffer 8.93, register files 9.44, and cells 21.37 (clock tree 5.01, sequential 9.56, combinational
6.80), against the plan's about 70 mW. The port cells beside the bus pins shorten the cap_in paths, and hold repair
added 233 buffers at the port registers; the setup margin moved from +39.6 ps on the first layout to +20.8 ps, on lane
1's parse (``u_lane1.e_long_valid`` to ``u_lane1.open_bits[6]``), as in release 2.1. Two of lane 0's return-stack macro
pins are the latest capture sinks (324.9 and 323.5 ps, 2.0 ps after the latest register), which the plan meant to
avoid; they are 25 ps under the limit. The release record (runs, Release 3.0) has every figure against release 2.1.

Release 2.2 and 3.1: the repair
-------------------------------

Releases 2.2 and 3.1 are releases 2.1 and 3.0 with one RTL repair (``repair/rtl.patch``, applied after release 2.1's
patch, so the derivative takes it too), new layouts of both, and the same locked limits. The repair makes the block
meet four rules of the Interface specification that releases up to 2.1 and 3.0 missed, each with input that the
specification allows: the port rate with dense trace on as few as two cores of each lane and the allowed rec_ready
pauses (Output handshake), at most three records ahead of a return from its pop mark (Return reserve), a restart after
a disable (Configuration), and a status record of its own for each request while the output buffer is not full
(Configuration). The same code stands in every release from 1.0, so releases 1.0 to 2.0 carry the same four defects
(README). make builds their layouts as the base of releases 2.3 and 3.2 (Release 2.3 and 3.2).

Output buffer
~~~~~~~~~~~~~

Dense trace asks one output record per port word, 0.625 records per cycle at 1 GHz. While the output buffer is empty
its records bypass it, but after a pause of rec_ready every record goes through it until the backlog is gone, and each
then needs a write and a read. Four single-port 256x64 macros addressed together give one access per cycle, so a
backlog drained only while the lanes stood still, and the whole input of the drain had to fit in the queues of the
busy cores, 16 words each at C = 16. With two busy cores per lane a queue passed half full within the drain, queue
pressure let the write win, and the buffer passed half a record per cycle from then on.

The buffer of releases 2.2 and 3.1 has two banks of four fakeram7_128x64 macros, one macro per slot in each bank.
Bank 0 holds the records at even buffer positions and bank 1 those at odd ones, at row position / 2, so the capacity
stays 256 records. Each bank has its own port, and a write and a read go ahead in the same cycle unless both address
one bank. Both pointers advance by one, so after a conflict cycle they address different banks again. On a conflict
the read goes first, unless a core queue is more than half full or a status record waits. A backlog now drains at 1
record per cycle less the trace's share, the returns and the single low cycles of rec_ready: at 1 GHz with a pop
every 12 cycles and 3% single lows, 1 - 0.625 - 0.083 - 0.03 = 0.26 records per cycle, so the 125 records of a
200-cycle pause drain in about 480 cycles, well within the 3,000 cycles to the next pause. At 800 MHz (0.78) the
margin is 0.107 records per cycle and the drain of 156 records takes about 1,460 cycles.

A 128x64 macro is 16.72 x 21.60 um, half of a 256x64, so each 256x64 of the old 2x2 block is replaced in place by a
stacked pair, one macro of each bank, bank 0 beside the centre line. Each pair is mirrored about the edge where its
macros meet, so both banks' read data pins lie together at the bank multiplexer. The block grows from 84.1 to 86.8 um
in height and keeps its pin channel. The locked limits count a fixed power per macro, 1.25 mW for a 128x64 against
1.875 mW for a 256x64, so the output buffer's fixed power rises from 7.5 to 10.0 mW and its leakage by four macros.
Each record access still clocks four macros, but records written beside reads reach the macros more often than when
the lanes waited for the read.

Return window
~~~~~~~~~~~~~

A pop's record reaches the return queue two edges after the mark register takes the pop, at the end of the stack read.
In those two cycles the formatter counts the records ahead of the pop from its own mark: those that the output
register, its skid and a landing buffer read hold, and every trace record that enters the output stage after it. A
trace record may enter only while fewer than three stand ahead, so at most three are sent before the return. In the
mark cycle the count is read from the output stage, and ``ahead_count`` carries it, with a record that enters beside
it, into the second cycle, in which ``return_valid`` selects it. Records of an earlier pop that have left the port are
not ahead of a later one, so with a pop every second cycle each return takes one output record and the trace the other.

A pop marked in the second cycle of the pop before needs no count of its own, and gets none. The output stage holds
three records ahead of it only when no record can enter anyway (three in the stage, or two and a landing read), and in
its own second cycle the earlier pop's record waits in the return queue beside the arriving one, which keeps trace out.
Once a record is in the return queue, the queue is served ahead of everything, and a buffer read may issue beside the
push that empties it, so that a return costs the port one cycle, as the plan's margin assumes. Pops on consecutive
edges therefore take the whole port for as long as they last. The pop latency is unchanged: the return is queued at the
second edge after the mark and rec_valid rises with it at the third at the earliest. Releases 2.2 and 3.1 selected the
count with a register of the window (``window_open``, a pop mark or record in the cycle before), so a pop two cycles
after another took over the earlier pop's count, which never falls (Release 2.3 and 3.2).

Restart after a disable
~~~~~~~~~~~~~~~~~~~~~~~

The dispatcher discards a disabled core's words without touching its state, so the lane's carry, which holds a packet
cut at the end of a word, continued that packet with the first word after the enable. From release 2.2 a core whose
enable is 0 while it is in sync goes to the state that a reset leaves (out of sync, no gap). The dispatcher then drops
the core's words, counting them, until one holds a sync packet at offset 0 or 4. In that state, after a reset as after
a disable, the sync word is written behind a configuration entry with bit 3 set, through the two-entry write that a
resync with a held decode_control write uses, so it needs two free entries (after a reset the queue is empty). The
lane takes such an entry as a restart: it clears the core's sync flag and leaves its decode controls, so the next word
starts at its sync packet exactly as after a reset, with the carry and a trailing 8'h02 discarded. After a reset the
flag is already clear, and the entry costs the elastic buffer one read cycle per core. The last IP and context are
kept. A core already out of sync after a drop, a held write or an ingest reset keeps that state, and its gap entry
restarts the lane with the overflow record of its cause. Without a flag per core that records the restart, release
2.2's starting utilization stays at 52.5%, inside the target's tolerance of half a point in the fixed outline.

Status record
~~~~~~~~~~~~~

A status request leaves its snapshot in the formatter until the record goes to the output stage or the buffer. A
waiting status record now forces a write to the buffer when it cannot bypass it, is never held back by the deferred
write after the read that empties the buffer, and wins a bank conflict, so it waits at most one cycle unless the
buffer is full.

Layout
~~~~~~

Release 2.2 keeps release 2.1's die, core, pins, bus regions and spares; 52.47% of the core is taken at the floorplan
(52.1% with release 2.1's RTL). Release 3.1's outline follows its synthesized area at 52%, as release 3.0's did, and
comes out at 188.68 x 207.36 um (39,124 um2) with release 2.2's ports, sides and pin order. The flow's steps are
release 2.1's and release 3.0's with three changes. Release 3.0's far-load rule of the ECO stages (a twin halfway to
far loads under a register clock gate, the gate raised a size per 10 um of the move) now serves release 2.2 too: on
its first layout return entry 5's gated branch reached a leaf in the east port strip 73 um from its gate, at 58.3 ps.
The ECO stages know the macro gates by their dont-touch hold and leave them at their size, since their run has no list
of them. In release 3.1 the gates of the south bank 1 macros would stand beside drivers 64 and 72 um from their feeds,
where an ICGx5 left the feed's input at 52.2 ps on the routed wires, so a macro gate more than 40 um from its feed
stands halfway to it, sized for the longer half.

Bench and model
~~~~~~~~~~~~~~~

The repair's bench patch (``repair/bench.patch``, after release 1.2's) adds four tests from the defects' inputs:
dense_pause (tags 20 and 26 on lane 0, 7 and 15 on lane 1, a dense word at every clk_rx edge split 30:70, pops every
12 cycles or more, about 3% single lows, 100-cycle pauses every 1,800 cycles or with ``+pause=200`` every 3,000,
and a status request every 50 cycles, each of which must show dropped_words 0), return_wait (a full buffer, a pop,
the 3 records after it taken, then rec_ready held low until a return is offered, in five phases of rec_ready around
the mark), reenable (the cut IP packet of tag 29, an 8'h02 at the end of the last word, words without a sync after the
enable, and a core already out of sync) and status_pair (32 pairs of request spacing and rec_ready delay, each of
which must give two records). The sign-off takes twelve runs at most, so each test also runs at the end of an existing
run: return_wait in the returns runs, dense_pause in the queues run, reenable and status_pair in the decode runs. The
model follows the new re-enable rule, and the derivative's tag phase restarts each source enabled again with a sync
packet. ``make repair-bench-release-2-1`` and ``make repair-bench-release-3-0`` run the four tests alone on the RTL
from before the repair, and each fails with its own line.

Results
~~~~~~~

Measured by the sign-off on the layouts of runs record_2_2 (DEF MD5 b51ca0ae297832d7c0a38f826783a595) and record_3_1
(DEF MD5 3686b340217cc7b6cf1397ed8eaa4a64), and by their own checks (insertion, own skew, slew, hold buffers, power
by group), against releases 2.1 and 3.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
     - Release 3.0
     - Release 3.1
   * - Setup at SS, func / capture / shift (ps)
     - +25.2 / +25.2 / +706.6
     - +37.2 / +37.2 / +692.5
     - +20.8 / +20.8 / +709.0
     - +20.8 / +20.8 / +649.8
   * - Hold at FF / SS (ps)
     - +4.1 / +20.8
     - +4.0 / +19.8
     - +3.3 / +20.1
     - +4.3 / +16.2
   * - Capture insertion, skew (own, sign-off), clock-path slew at SS / FF (ps)
     - 342.4, 58.8 and 63.0, 44.1 / 39.1
     - 333.3, 51.3 and 62.3, 41.3 / 35.4
     - 324.9, 46.2 and 55.3, 42.9 / 36.4
     - 325.4, 55.8 and 73.6, 43.0 / 39.7
   * - Static IR drop
     - 1.14% (8.0 mV)
     - 1.15% (8.0 mV)
     - 1.12% (7.8 mV)
     - 1.12% (7.8 mV)
   * - Wire length (um)
     - 581,321
     - 560,746
     - 618,935
     - 577,384
   * - Workload power (mW)
     - 64.24
     - 68.29
     - 69.11
     - 72.66
   * - Output buffer's power (mW)
     - 8.93
     - 13.14
     - 8.93
     - 13.07
   * - SLVT share of logic cells, logic cells
     - 4.6%, 54,310
     - 4.1%, 54,395
     - 6.7%, 58,113
     - 5.2%, 57,043
   * - Hold buffers
     - 1,820
     - 1,942
     - 2,061
     - 1,797

The workload power rises by 4.05 mW in release 2.2 and 3.55 mW in release 3.1. Of that, the output buffer's fixed
power in the locked limits is 2.5 mW and the four more macros' leakage 0.52 mW. Its clock-pin energy rises from 0.90 to
2.10 mW in release 2.2, each bank macro now clocked in 9.7% of the edges, because records are written beside the reads
of a backlog instead of waiting in the lanes for the buffer to empty. A variant that wrote only under queue pressure
kept those accesses down but dropped words at 800 MHz (runs, Releases 2.2 and 3.1). Both releases stay under the 80
mW ceiling. The setup margin of release 2.2 is on lane 0's parse (``u_lane0.e_long_valid`` to
``u_lane0.open_bits[12]``), and release 3.1's on lane 1's (to ``u_lane1.open_bits[8]``). The latest capture sinks of
clk_core are registers in both, of the formatter's return entries (release 2.2) and packer (release 3.1), so no macro
pin is among the latest any more. Release 3.1's clock skew by the sign-off's measure rose from 55.3 to 73.6 ps, under
the 80 ps limit, and its own clock report gives 55.8 ps (func clk_core, from a lane 0 control register at 246.6 ps to
the OCC's window flops at 302.4 ps).

Release 2.3 and 3.2: the return window mended
---------------------------------------------

Releases 2.3 and 3.2 are releases 2.2 and 3.1 with one RTL change (``repair/window.patch``, applied after release
2.2's patches), made on their layouts by a metal-only ECO, and signed off again with the same locked limits. In
releases 2.2 and 3.1 a pop marked two cycles after another took over the earlier pop's count of the records ahead,
which never falls, so with a pop every second cycle no trace record entered the output stage for as long as the pops
went on. The count's select is now ``return_valid``, and the register that held it goes (Return window). make builds
the releases with ``LAYOUT_SET=1ghz_lp`` and ``LAYOUT_SET=40core``: release 2.2's and 3.1's layouts from their own RTL
in ``base_src``, then the ECO (``scripts/window.mk``, ``flow/eco_window.tcl``).

ECO
~~~

The change is one select and needs no new cell. In both synthesized netlists the gates that read the select
register's output (``window_open``, QN) can read the complement of ``return_valid`` instead, which release 2.2's
layout has on an INVx2 output and release 3.1's on an AND2 of the two stacks' ``result_valid`` outputs. The ECO moves
those four loads to that net. The register stays in its scan chain, where its output still drives the next flop's scan
input, and no logic reads it any more. Both nets are routed again in a copy of the layout where every other net's wires
are fixed, on M1 to M4, and spliced back. Their old wires reached M5 (release 2.2) and M7 (release 3.1), so the masks
from V5 and V7 up are unchanged. No cell is placed, moved or resized, and the clock tree, the fill and the pins stay as
they were, which the sign-off's frozen check holds against release 2.2's and 3.1's layouts.

The same pin moves on release 2.2's and 3.1's synthesized netlists (``scripts/netlist_eco.py``) give the releases'
netlists, which the sign-off proves the layouts against. Release 3.1's synthesized netlist has no net for the
complement of ``return_valid``, so there the inverter that read ``window_open`` reads ``return_valid`` and its readers
and those of ``window_open`` change places. ``make window-equivalence`` proves the ECO's netlist equal to the patched
RTL, and ``make window-compare`` holds the registers' next states of both netlists to a synthesis of the patched RTL
on 65,536 random patterns (the layout from before the ECO fails that on ``ahead_count``). The flow's timer puts the
worst setup path through the new reader net at 47.2 ps in release 2.3 and 40.0 ps in release 3.2, above each layout's
worst path (29.3 and 8.7 ps by that timer).

Bench
~~~~~

The test pop_pairs runs at the end of the returns runs, after return_wait, in eight patterns at 1.0 ns: light trace
on tags 4 and 9 (a word at every second clk_rx edge on each) with a push and a pop on tag 17 every 2 cycles, one
core's IP stream (a full and a compressed IP packet per three words) with the same core's push and pop at every edge,
pops every 3 and every 4 cycles, gaps drawn from 1 to 9 and from 1 to 3 cycles, runs of 18 pops on consecutive edges,
and pops at gaps of 2 to 9 cycles while the backlog of a 200-cycle rec_ready pause drains. For each pattern it checks
every record against the model, dropped_words 0, at most 3 records taken ahead of each return-path record from its
mark (earlier pops' return-path records not counted), and the pop latency. ``make window-bench-release`` runs it alone
on release 2.2's or 3.1's RTL, where it fails in the first pattern with 1,151 and 1,159 words dropped. Release 2.3's
bench runs returns seed 13 in place of seed 21, which no longer caught lane 1's update_step mutant with the patched
formatter.

Results
~~~~~~~

Measured by the sign-off on runs release_2_3 and release_3_2 (run release_3_2b gave the same), against runs record_2_2
and record_3_1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
     - Release 3.1
     - Release 3.2
   * - Setup at SS, func / shift (ps)
     - +37.2 / +692.5
     - +37.2 / +692.5
     - +20.8 / +649.8
     - +20.8 / +649.8
   * - Hold at FF / SS (ps)
     - +3.98 / +19.8
     - +3.98 / +19.8
     - +4.30 / +16.2
     - +4.30 / +16.2
   * - Clock skew, sign-off's measure (ps)
     - 62.3
     - 62.3
     - 73.6
     - 73.6
   * - Workload power (mW), static IR drop
     - 68.29, 1.15%
     - 68.29, 1.15%
     - 72.66, 1.12%
     - 72.66, 1.12%
   * - Placed cells, synthesized cells
     - 54,395, 46,080
     - 54,395, 46,080
     - 57,043, 49,011
     - 57,043, 49,011
   * - Wire length (um)
     - 560,746
     - 560,750
     - 577,384
     - 577,396
   * - Mutant draws, all / control
     - 93.3% / 90%
     - 93.3% / 90%
     - 96.7% / 90%
     - 93.3% / 90%

The two nets routed again add 4 um of wire in release 2.3 and 12 um in release 3.2. Release 3.2's draw keeps one more
survivor than release 3.1's: lane 0's packer slot mutant, which both draws hold. The sign-off proved it equivalent in
release 3.1's draw and drew another in its place; in release 3.2's its proof of it ended without a verdict. ``make
derivative-slot-proof`` proves the mutated lane equal to release 3.2's at 20 cores per lane, so no bench can catch it
(``tb/pending``).
