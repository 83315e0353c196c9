DRC over further windows of the die
====================================

The sign-off's drc check runs the kit's deck on 73 of the die's 361 windows (19 by 19, about 9.8 um square), drawn
anew for each seed. Its report gives the count but not which windows it drew, so ``scripts/drc_windows.py`` finds each
window's place from the window GDS files that the check leaves in its folder, and lists the union. ``make drc-seeds``
runs the check alone for each seed, each into a folder of its own, and then the listing.

Release 1.0
-----------

On the layout of release 1.0 (the clean checkout of commit 7e1289d built by run release_1_0), seeds 1 to 10 were run
with 8 cores each, by the same commands that ``make drc-seeds`` now holds. Every draw passed.

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Violations
     - Markers of the stock rules, not judged
     - Windows new to the union
     - Windows covered
     - Time
   * - release run (no seed)
     - pass
     - 0
     - 45,401
     - 73
     - 73
     - 2,017 s
   * - 1
     - pass
     - 0
     - 43,502
     - 44
     - 117
     - 849 s
   * - 2
     - pass
     - 0
     - 45,558
     - 35
     - 152
     - 840 s
   * - 3
     - pass
     - 0
     - 46,391
     - 20
     - 172
     - 741 s
   * - 4
     - pass
     - 0
     - 44,992
     - 17
     - 189
     - 745 s
   * - 5
     - pass
     - 0
     - 46,582
     - 14
     - 203
     - 720 s
   * - 6
     - pass
     - 0
     - 43,929
     - 11
     - 214
     - 772 s
   * - 7
     - pass
     - 0
     - 46,211
     - 6
     - 220
     - 789 s
   * - 8
     - pass
     - 0
     - 46,442
     - 6
     - 226
     - 860 s
   * - 9
     - pass
     - 0
     - 47,336
     - 5
     - 231
     - 788 s
   * - 10
     - pass
     - 0
     - 45,688
     - 3
     - 234
     - 1,042 s

The eleven draws cover 234 of the 361 windows. Each seed added fewer new windows than the one before (44, then 35, down
to 3 for seed 10), so the draw is not uniform over the die: of the 127 windows never drawn, 72 are at least half
covered by SRAM macros, which the deck sees as empty cells, against 40 of the 234 drawn (the listing's --macros count on
the release 1.0 DEF). The die is therefore not
covered. At about 13 minutes a seed on 8 cores, more seeds would add a few windows each. The windows not drawn, as
``scripts/drc_windows.py`` lists them (column and row from the south-west corner)::

    not drawn (column, row from the south-west): 0,0 0,1 0,2 0,6 0,7 0,8 0,9 0,10 0,12 0,13 0,15 0,16 0,17 0,18 1,0 1,1 
    1,3 1,14 1,15 1,16 1,17 1,18 2,2 2,15 2,17 2,18 3,0 3,1 3,16 3,17 4,0 4,1 4,2 4,3 4,7 4,8 4,9 4,10 4,15 4,16 4,17 
    5,0 5,1 5,2 5,3 5,6 5,8 5,10 5,11 5,16 5,17 5,18 6,0 6,3 6,4 6,5 6,9 6,10 6,11 6,15 6,16 6,18 7,11 8,0 8,18 9,0 9,1 
    9,2 9,3 9,15 9,16 10,1 10,2 10,7 10,14 10,16 10,17 11,9 11,12 11,15 11,16 12,5 12,7 12,8 12,11 12,13 13,0 13,8 13,9 
    13,11 14,0 14,15 15,11 15,16 15,18 16,1 16,2 16,3 16,4 16,5 16,6 16,8 16,9 16,11 16,12 16,16 16,17 16,18 17,0 17,1 
    17,2 17,4 17,5 17,6 17,7 17,15 17,16 17,17 17,18 18,1 18,2 18,3 18,5 18,7 18,15 18,16 18,18

Release 1.2 layout
------------------

``make drc-seeds LAYOUT_SET=eco1`` ran seeds 1 to 10 on the ECO's GDS (``build/eco1/7_final.gds``), each as
``signoff run signoff/nisqually_ptd_eco1.toml --only drc --seed N -j 8``, beside the release sign-off and a CI run, at
12 to 19 minutes a seed. Every seed passed its DRC check with 0 violations. With the draw of the sign-off's own run
(run record_1_2, the same windows as the release run) they cover 233 of the 361 windows, the same count as on release
1.1. The windows along the north edge of the return-stack macro between clusters x3_y13 and x9_y13 (columns 5 to 7 of
row 11 and column 6 of row 10), where the fix's net eco_address_unclaimed runs, were not drawn (``runs/release_1_2.rst``,
DRC).

Release 2.1 layout
------------------

``make drc-seeds LAYOUT_SET=1ghz_lp`` ran on the release's GDS (``build/1ghz_lp/flow_cts/6_3_final.gds``), after run
release_2_1 and the CI dry run, on an otherwise quiet machine, in three streams of seeds side by side, each seed as
``signoff run signoff/nisqually_ptd_1ghz_lp.toml --only drc --seed N -j 4``, at 20 to 22 minutes a seed. Seeds 1 to 6
finished, and each passed its DRC check. Seeds 7 to 10 did not run then: the first three had started when they were
stopped to land the release, and the tenth had not started. With the draw of the sign-off's own run (run record_2_1)
the six cover 208 of the 361 windows, the new windows per seed falling from 43 to 10; of the 153 not drawn, 82 are at
least half under the SRAM macros.

Seeds 7 to 10 ran later on the same layout, rebuilt by make with byte-identical DEF (MD5
2fbb7cf33dc7068150ffe008b5b3d01c), in two streams side by side (``make drc-seeds LAYOUT_SET=1ghz_lp DRC_SEEDS="7 9"
DRC_JOBS=4`` and ``DRC_SEEDS="8 10"``), beside the derivative's layout runs and its record run, so not on a quiet
machine. Each passed its DRC check. All ten seeds with the sign-off's own draw cover 233 of the 361 windows, seeds 7 to
10 adding 7, 7, 5 and 6; of the 128 not drawn, 73 are at least half under the SRAM macros.

Release 3.0 layout
------------------

The sign-off's own draw on the derivative's first GDS (runs record_3_0 and release_3_0, layout cd91809c) passed: 80 windows, 75 distinct, of
the 361 on this die. ``make drc-seeds LAYOUT_SET=40core`` takes the die from the final DEF (188.19 x 206.82 um). Seed 1
ran beside the release run's sign-off, seeds 2 to 10 after it in three streams side by side
(``DRC_SEEDS="2 5 8"``, ``"3 6 9"`` and ``"4 7 10"``, ``DRC_JOBS=4``), with nothing else on the machine, at 25 to 28
minutes a seed. Each of the ten passed its DRC check with no violation. With the sign-off's own draw they cover 233 of
the 361 windows, the new windows per seed falling from 42 to 7; of the 128 not drawn, 82 are at least half under the
SRAM macros. An earlier start of seeds 1 to 4 beside the release run and the CI dry run, at a load of about 38 on 15
cores, was stopped, and another of seeds 2 to 10 ended when the disk filled; neither left a result.

Release 3.0 release layout
--------------------------

The release layout (a563ab9b, runs record_3_0b and release_3_0b) moved the bus port cells and much of the placement,
so the ten draws were run again on its GDS. The sign-off's own draw in run record_3_0b passed (80 windows, 75
distinct). Seeds 1 to 10 each passed their DRC check with no violation: seeds 1 to 4 and 6 to 8 in two streams at ``-j
3`` (``signoff run signoff/nisqually_ptd_40core.toml --only drc --seed N``, the command that ``make drc-seeds`` runs),
beside the record run, the release run and a CI dry run at lower priority, so not on a quiet machine (30 to 64 minutes
a seed); seeds 5, 9 and 10 side by side after the release run (33 to 34 minutes). The window table
(``scripts/drc_windows.py`` over the record run's draw and the ten seeds, as ``make drc-seeds`` calls it) gives 234 of
the 361 windows covered, the new windows per seed falling from 40 to 6; of the 127 not drawn, 79 are at least half
under the SRAM macros.

