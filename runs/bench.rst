Bench, coverage and mutants of the RTL
======================================

These runs hold the RTL at commit 01eee95 and the bench at the commit that put the workload on the output rule's limits to
the sign-off of the sources (``signoff run signoff/nisqually_ptd.toml --only lock,design,bench,coverage,mutants``).

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed   (lines 99.752 %, 803 of 805; branches 99.248 %, 396 of 399)
    PASS  mutants      2 of 2 items passed   (all 29 of 30 caught; control 18 of 20 caught)
    figures: bench_port_gbps=5 bench_dropped_words=0 bench_cycles=16384
    SIGNOFF PARTIAL nisqually_ptd (not signed off): 5 passed

The workload runs 12,800 words at the full port rate over the 32 cores, dense from word 1,600 to word 11,000, with pops every
12 cycles, single lows of rec_ready in 2.9% of the cycles and pauses at both limits of the output rule. It printed
``FIGURE port_gbps 5.000`` and ``FIGURE dropped_words 0``, and passed on seeds 1 to 8.

What decided this
-----------------

The first workload dropped 948 words with rec_ready always high. A record that lost its cycle to the return queue was written
into the single-port output buffer, and the backlog it started halved the output rate. With the record held in its packer
instead, the same run dropped none. Under the output rule the workload still lost words on 5 of 8 seeds (4,832 on seed 1):
with three records per packer, a lane held whenever its one complete record was not taken in the cycle, so the port carried
0.84 records per cycle against the 0.86 that dense trace and pops asked, and no pause drained. A fourth record per packer
brought the lane holds under 1% and every seed to zero drops.

========================== =============== ===============
Workload at the rule       three records   four records
========================== =============== ===============
Seeds with dropped words   5 of 8          0 of 8
Seed 1, dropped words      4,832           0
Seed 1, port_gbps          3.11            5.000
========================== =============== ===============

Surviving mutants
-----------------

Three mutants survived the first round, and a better test caught one of them (92, now caught by the queues run). The sign-off
now leaves three survivors, all within the bars, and no test within the bench's limits can catch any of them.

Mutant 27 holds bit 1 of lane 0's carried packet type at 1 on the default input of the last multiplexer behind ``next_type``.
That input is taken only in a window after which no packet continues, so the core saves a remaining count of zero with the wrong
type. The lane reads the carried type only while that count is not zero. After an 8'h02 at a word end the next byte sets the
type, so the saved one is not read then either. The mutant therefore changes no output under any input. Its state is not rare:
every window that ends on a packet boundary after an IP or context packet holds it. We checked this by induction on a copy of
the lane, with its clock gates written as enables and a shadow of the type that takes the mutant's value. The shadow equals the
real type in every core with a packet in flight, and both give the same packet ends (pass with yices and with z3 in a few
seconds, and a fail when the stuck bit is also put onto the continuing path). The sign-off's own proof stops at its time limit,
so it stays a survivor.

The proof is ``make mutant-proof``, which runs outside CI in about 10 seconds. A script reads the lane's RTL at run time and
writes the copy into ``build/mutant_proof``. It turns each of the six clock gates into an enable on ``clk`` and inserts the
shadow from ``tests/cases/lane_continue_end_shadow.vh`` and its per-core register from
``tests/cases/lane_continue_end_shadow_core.vh``. The gates' scan_enable input is dropped, so the proof covers functional
operation only. The script stops when it finds a different number of gates or no place for the shadow. The induction runs on z3
at depth 2, because the installed Yices can pass a false property over 64-bit sums. A control copy with the stuck bit also on
the continuing path must fail with a base-case trace. The target fails unless the proof passes and the control fails, and an
error or the 900 s limit counts as a failure.

Mutant 100 holds bit 26 of ``drop_count`` at 0. The count holds the pops dropped since the last return-reserve overflow record,
so the bit shows only after 2^26 (67,108,864) pops are dropped with no overflow record between them. That is a pop in every
cycle for 84 ms at 800 MHz, or about half an hour of simulation at the bench's 40 to 50 us per second, against 40 seconds for
all runs together.

Mutant 103 drops ``out_count[1]`` from ``write_defer``, so the record behind the last read of a backlog is also held in its
packer when two or three records already wait in the output stage. It then bypasses the buffer or enters it a cycle later. In
the returns and reset runs this moved a few hundred output records against the unmutated design, but the records of every
core, of the return path and of the status requests left in the same order. Only the interleaving of different cores, and of
returns against trace, changed. The Interface specification leaves that order free (Records, Record order) and gives no exact
cycle for trace records, so a check that caught it would test the RTL's schedule rather than the specification.

Carry run
---------

The carry run (``+test=carry +seed=9``) is a directed test of packet continuation in the lanes. Each packet kind (IP of every
size, context, long TNT and sync) starts in one parse window and ends at each of the four bytes of a later one, in both halves
of a word, and only one-byte packets follow it up to the next window. Four cores of each lane send in turn word by word, so a
core's carried state waits while the lane parses the others. A second round repeats this with rec_ready at random. Its sync
packets stand away from offsets 0 and 4. The source never sends them there, but the decoder takes them like any other packet
while the core is in sync.

It reaches the state of mutant 27 on four cores of each lane and passes with that mutant in, as the proof says it must. On its
own it catches 19 of the 29 caught mutants of the whole draw and 10 of the 18 in control logic. Its unaligned sync packets reach
the sync case of the lane's ``tail_length`` function, which no other run reached, so coverage rose to 804 of 805 lines and 397
of 399 branches. What is left is the function's default (no packet kind reaches it) and the saturation of a 32-bit counter. The
run is one of the bench runs of the design description, so the bench check counts it. The sign-off of the sources with it, then
held as an extra bench run (``--only bench,coverage,mutants``), gave:

::

    PASS  bench        15 of 15 items passed, 183 s
    PASS  coverage     3 of 3 items passed, 186 s   (lines 99.876 %, 804 of 805; branches 99.499 %, 397 of 399)
    PASS  mutants      2 of 2 items passed, 634 s   (all 29 of 30 caught; control 18 of 20 caught)
    SIGNOFF PARTIAL nisqually_ptd (not signed off): 3 passed

Pop latency
-----------

The specification asks that a pop be queued within 5 core cycles of the mark's port register (Budgets, Pop latency). The
bench sees only the ports, so it times each pop from the clk_core edge that takes the mark to the edge after which the pop's
return or empty-stack record is first at rec_valid. It leaves out the edges after which an older record held the output
register, because the Interface specification lets those records go first. The figure includes the output register's own edge,
so it is an upper bound of the time to the return queue whenever the pop met an idle output. Behind older records it can
understate a pop that was also slow inside the block, and only the pops at an idle output are exact.

Every run prints ``pop latency: worst N cycles over M pops, K of them at an idle output`` and fails when N is over 5. Pops that
the return reserve drops, and pops that a core reset clears, have no record and are not timed. With ``+pop_limit=2`` the
returns run fails (``pop latency of 3 cycles ... over 2``), which shows that the check can fail.

================== ============ =================== =====
Run                Pops timed   At an idle output   Worst
================== ============ =================== =====
workload, seed 1   1,321        23                  3
overload, seed 8   253          8                   3
returns, seed 2    881          39                  3
returns, seed 12   884          38                  3
queues, seed 3     3            1                   3
reset, seed 4      930          125                 3
reset, seed 5      1,079        126                 3
decode, seed 6     3            1                   3
decode, seed 16    3            1                   3
occ, seed 7        24           8                   3
carry, seed 9      3            1                   3
================== ============ =================== =====

No timed pop took more than 3 cycles, 2 under the limit. The returns run still checks the Interface specification's own bound at
the port (rec_valid at most 7 edges after the mark) on 24 single pops at an idle output.

Not checked
-----------

Gate-level simulation of the netlists, and the OCC and scan shift simulations on the netlist, were not run for this record.
They were run later (run first_signoff), where the occ run was narrowed to what the specification defines after test mode:
it now resets both domains as soon as test mode ends, and it checks the clk_core pulses through the capture-write bus only.
The clk_rx pulse count is checked by the OCC netlist simulation.
