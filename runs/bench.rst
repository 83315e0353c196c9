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

Three mutants survived the first round, and a better test caught one of them (92, now caught by the queues run). Two remain
within the bars: a stuck bit in the lane's packet-continuation state (``continue_end[1]`` of lane 0), which about 18,000
random and error-laden words did not reach, and bit 26 of the return-reserve drop count, which needs 2^26 dropped pops. A third
(``write_defer``) changes only how one lane orders records of different cores, which the specification leaves free.

Not checked
-----------

Gate-level simulation of the netlists, and the OCC and scan shift simulations on the netlist, were not run for this record.
They were run later (run first_signoff), where the occ run was narrowed to what the specification defines after test mode:
it now resets both domains as soon as test mode ends, and it checks the clk_core pulses through the capture-write bus only.
The clk_rx pulse count is checked by the OCC netlist simulation.
