# Nisqually-PTD

Nisqually-PTD is the processor-trace decode slice of a trace-probe ASIC. It takes the words of one 40 Gb/s trace port at
625 MHz, keeps the trace of up to 32 host cores apart (40 in releases 3.0 to 3.2), decodes each core's packets into branch records with two 4-byte-per-cycle
lanes, and sends 256-bit records east to the image-walk block, which answers with call and return marks served from per-core
return stacks. A 256-bit capture-write bus passes north to south through it in exactly two cycles. The block is hardened flat
in ASAP7 on the slow corner (SS, 0.63 V, 100 C), with about 50,000 placed cells and 18 SRAM macros, in two grades:
800 MHz (releases 1.0 to 1.2) and 1 GHz (releases 2.0 to 2.3), drop-in parts in the same outline. Release 2.1 gates
each macro's clock and draws 64 mW on the workload where release 2.0 drew 105. Release 3.0 is a derivative of release
2.1 for 40 host cores, with 58,000 placed cells, 20 SRAM macros and an outline of its own, for probes of up to 160
cores built from four slices. Releases 2.2 and 3.1 repair releases 2.1 and 3.0: four defects that every release up
to then carries, with an output buffer of two banks of 128x64 macros, so they have 22 and 24 SRAM macros. Releases
2.3 and 3.2 mend their return window, which held trace back while pops came two cycles apart, by a metal-only ECO on
the same layouts.

![Routed layout of release 3.2](runs/layout_release_3_2.png)

The picture is the routed design of release 3.2, with the fill and the taps left out, the spare-cell clusters in orange
and, highlighted, the eight 128x64 macros of the banked output buffer on the east side, in two columns of four facing
the formatter's pin channel, each 256x64 of the earlier 2x2 block replaced by a pair, one of each bank. The return-stack
macros stand along the north and south edges, four per lane west of the corridor of the capture-write bus, whose edges
the two rulers mark, and the fifth of each lane east of it. The elastic buffer sits on the west edge with the
reassembly macros east of it. `runs/layout_release_2_3.png` shows release 2.3, and
`runs/layout_release_3_1.png`, `runs/layout_release_2_2.png`, `runs/layout_release_3_0.png`,
`runs/layout_release_2_1.png`, `runs/layout_release_2_0.png` and `runs/layout_release_1_2.png` show releases 3.1, 2.2,
3.0, 2.1, 2.0 and 1.2.

## Status

**Releases 2.3 and 3.2** are releases 2.2 and 3.1 with their return window mended. In releases 2.2 and 3.1 a pop marked
two cycles after another took over the earlier pop's count of the records ahead, which never falls, so while the
image-walk block popped every second cycle no trace record reached the east port, and light trace that the Interface
specification allows was dropped (1,151 of 1,200 words on release 2.2, 1,159 on release 3.1). Only releases 2.2 and
3.1 carry this defect; the releases before them have no return window. Each pop now counts the records ahead of it from
its own mark (`repair/window.patch`, Specification, Release 2.3 and 3.2), and the change is made on release 2.2's and
3.1's layouts by a metal-only ECO (`scripts/window.mk`, `flow/eco_window.tcl`) that moves the window logic's four
reads of one register to the net of `!return_valid`: two nets routed again on M1 to M4, no cell placed, moved or
resized, the masks from V5 and V7 up unchanged. The test pop_pairs, in the returns runs, drives the defect's inputs and
six more patterns of pops, and `make window-bench-release` shows it failing on release 2.2's and 3.1's RTL;
`runs/release_2_3.rst` records the runs.
Release 2.3 is signed off on run release_2_3: on a clean checkout of commit db76f38 beside the current locked files,
make built release 2.2's layout byte for byte as released (DEF MD5 b51ca0ae...) and the ECO on it (DEF MD5
423e478b300f59fc073501f7a713e43f), every own check of the layout passed, the ECO's four among them, and `make signoff
SIGNOFF_SETS=1ghz_lp SIGNOFF_ARGS=--release` gave SIGNOFF PASS, 30 passed, in 96 minutes beside other runs.
Release 3.2 is signed off on run release_3_2b: on a clean checkout of commit c6597ef, make built release 3.1's layout
byte for byte as released (DEF MD5 3686b340...) and the ECO on it (DEF MD5 02727283373698e3c9bee9f6e04ad9b0), all 30
own checks passed, `make derivative-slot-proof` among them, and `make signoff SIGNOFF_SETS=40core
SIGNOFF_ARGS=--release` gave SIGNOFF PASS, 30 passed, in 99 minutes beside a CI dry run. Run release_3_2, on commit
01f1889 before that own check, had given the same. The record rows of both come from runs record_2_3 and record_3_2 on
the same layouts. Commits after db76f38 change the ECO connection scripts' set-up, which rebuilds all three ECO
layouts byte for byte; commits after c6597ef change the proof rules' form, which writes the same proof copies, and the
CI driver; the rest change `tb/pending`, the README, `doc/`, `runs/` and the pictures. Every figure of the sign-off is
release 2.2's and 3.1's but the wire length, 4 and 12 um longer, and release 3.2's mutant draw (Open items).

**Releases 2.2 and 3.1** repair releases 2.1 and 3.0. Four defects, each with input that the Interface specification
allows, stand in every release from 1.0 to 3.0, and `make repair-bench-fail` showed each of the four new tests failing
on the RTL of releases 1.1, 1.2, 2.0, 2.1 and 3.0 (release 1.0 has release 1.1's RTL): dense trace on two cores of each
lane loses words after one allowed rec_ready pause (dense_pause), an image-walk block that takes the 3 records after a
pop mark and then waits hangs (return_wait), a core disabled in the middle of a packet and enabled again reports a
false target (reenable), and two status requests a few cycles apart give one record while a backlog drains
(status_pair). Nothing timed the edge from which rec_valid and cap_out_ctrl are 0 after rst_core_n falls; the
Specification (Resets) now states it from the bounds that are timed (the third clk_core edge). The repair
(`repair/rtl.patch`, applied after release 2.1's patch) banks the output buffer into two banks of four 128x64 macros,
counts the records ahead of a return from its pop mark, restarts a re-enabled core at its first sync packet, and lets
a waiting status record write at once; the Specification (Release 2.2 and 3.1) derives it, the design review (Review
of the repair) holds the defects and the review's findings, and `runs/release_2_2.rst` records the runs. The output
buffer's macros depart from the requirements' four 256x64, so release 2.2 has 22 SRAM macros and release 3.1 has 24.
Release 3.1 is signed off on run record_3_1: on a clean checkout of commit 25c7c36 beside the current locked files,
make built the layouts (release 3.1's DEF MD5 3686b340217cc7b6cf1397ed8eaa4a64) and every own check of the
derivative's layout passed, and on the same checkout brought to commit 189c85e, which changes only release 2.2's bench
runs, `signoff run signoff/nisqually_ptd_40core.toml --record` gave SIGNOFF PASS, 29 passed, and wrote its record
rows. Release 2.2 is signed off on run release_2_2c: on a clean checkout of commit 5d6d51f, which adds the
record rows of both, `make signoff SIGNOFF_SETS=1ghz_lp SIGNOFF_ARGS=--release` ran every own check of release 2.2's
layout (DEF MD5 b51ca0ae297832d7c0a38f826783a595) and `signoff run signoff/nisqually_ptd_1ghz_lp.toml --release`,
and gave SIGNOFF PASS, 30 passed, with every own check passed and make's exit 0 after 55 minutes. Its record rows come from run record_2_2 (SIGNOFF PASS, 29 passed) on the same layout, before its bench took
returns seed 21 for seed 5. Release 3.1 had no run with `--release`. Commits after 5d6d51f change only the README,
`doc/`, `runs/`, `tb/pending` and the picture names and highlights of `make picture`. Release 2.2 draws 68.29 mW on the workload
(release 2.1 64.24) and release 3.1 72.66 mW (release 3.0 69.11), under the 80 mW ceiling, mostly the locked fixed
power of eight 128x64 macros against four 256x64 (Specification, Release 2.2 and 3.1, Results). Release 2.2 is a
drop-in part for releases 1.2 to 2.1; release 3.1's outline grows to 188.676 x 207.360 um (39,123.9 um2) with release
2.2's ports and pin order. Releases 2.1 and 3.0 stay as released (commits 3272d84 and 478d7ba), with their defects,
and so do releases 2.2 and 3.1 (commit 5d6d51f), with the return window's defect that releases 2.3 and 3.2 mend; make
builds their layouts as the base of releases 2.3 and 3.2, byte for byte as released.

**Release 3.0** is commit 478d7ba, the 40-core derivative, signed off on run release_3_0b: on a clean checkout beside
the current locked files make built all five layouts in 9.4 minutes, releases 1.1's, 1.2's, 2.0's and 2.1's byte for
byte as their release runs had them (MD5 f12feffe..., ebf63a2e..., b0dbb135... and 2fbb7cf3...) and the derivative's
as run record_3_0b's (MD5 a563ab9b6356363ea97dd521b80ff827), and, fast-forwarded to commit 49fbb59 (the record rows),
`make signoff SIGNOFF_SETS=40core SIGNOFF_ARGS=--release` gave SIGNOFF PASS, 30 passed, for
`signoff/nisqually_ptd_40core.toml` with every own check of the derivative's layout passed (`runs/release_3_0.rst`).
Its locked limits are release 2.1's with a cell ceiling of 114,000 and an outline goal of 37,500 to 40,500 um2. It is
release 2.1 at CORES_PER_LANE = 20, for probes of up to 160 host cores built from four slices: 40 cores, ten
return-stack macros (five per lane), 12 reassembly words per core, the port's 5 GB/s at 1 GHz, and 69.11 mW on the
workload against the 80 mW ceiling. It is not a drop-in part: its outline is 188.19 x 206.82 um (38,921.5 um2, 52.0%
at the floorplan), and it keeps release 2.1's ports, port sides and pin order with pin coordinates of its own, held by
the sign-off's frozen check (ports and pin order against release 2.1's final layout) and `make
derivative-pins-check`. The RTL patch (`derivative_40core/rtl.patch`) only sets the top's default to 20; the bench and
model patch (`derivative_40core/bench.patch`) checks the core count against the RTL's, reads enable_high for tags 32
to 62, widens the core masks and sizes held-lane stimulus from the queue depth, and adds the tag-limit runs. In the
layout (`make ... LAYOUT_SET=40core`, `flow/derivative_40core.tcl`) the fifth stack of each lane stands east of the
corridor, which the pin step and the floorplan check find from its placement blockage; the gate of a macro feed that
needs a repeater moves one more level up the tree; the bus port cells stand beside their pins; and the ECO stages give
far loads on gated branches a twin halfway to them. The first release run (release_3_0, commit a60e9fb) had failed
`make compare-views` on one cap_in arc by 0.03 ps: the models drifted from the block with the 5 to 30 um wire between
the bus pins and their first cells, which the release layout keeps within 2.5 um. The Specification (Release 3.0) and
`runs/release_3_0.rst` give the derivation and every figure against release 2.1; the record rows in `runs/signoff.csv`
were written by run record_3_0b on the release layout (SIGNOFF PASS, 29 passed). Commits after 478d7ba change only the
README, `doc/`, `runs/`, `tb/pending` and `tools/README.rst`.

**Release 2.1** is commit 3272d84, the 1 GHz grade at 64.24 mW on the workload, signed off on run release_2_1: on a clean
checkout make built all four layouts, releases 1.1's, 1.2's and 2.0's byte for byte as their release runs had them (MD5
f12feffe..., ebf63a2e... and b0dbb13528e7c31fa199f9e774578b4d), and `make signoff SIGNOFF_SETS=1ghz_lp
SIGNOFF_ARGS=--release` gave SIGNOFF PASS for `signoff/nisqually_ptd_1ghz_lp.toml`, whose locked limits add a ceiling of
80 mW on the workload to release 2.0's, with every own check of the layout passed (`runs/release_2_1.rst`). The probe's
enclosure has no fan, and release 2.0 drew 104.55 mW, half of it the clock-pin energy of 18 macros that saw every edge
whether they were accessed or not. Release 2.1's RTL patch (`grade_1ghz_lp/rtl.patch`) puts a clock gate in front of
each of the 20 macro clock pins, enabled by that port's own access enable, so a return-stack macro now sees 2% of the
edges and the output buffer 8.4%; no register moves, and `make wrapper-proofs` proves each gated wrapper equal to
release 2.0's. In the layout (`make ... LAYOUT_SET=1ghz_lp`, `flow/grade_1ghz_lp.tcl`) each gate stands one level up
the tree from its macro's feed tap and drives the kept feed buffer, and three ECO stages on the extracted wires keep
every clock pin under 45 ps of slew; the search is in `runs/release_2_1_search.rst`. Outline, ports, pin shapes, pin
order and hand-off set are release 2.0's, held by the sign-off's frozen check against release 1.2's layout and by `make
grade-lef-compare`. The Specification (Release 2.1) derives the change from `make power-report`. Its record rows in
`runs/signoff.csv` were written by run record_2_1 on the same layout (DEF MD5 2fbb7cf33dc7068150ffe008b5b3d01c).
Commits after 3272d84 change only the README, `doc/` and `runs/`.

**Release 2.0** is commit b930716, the 1 GHz grade, signed off on run release_2_0: on a clean checkout make built all three
layouts, release 1.1's and 1.2's byte for byte as their release runs had them (MD5 f12feffe6ac77923d4e72e05673b3b18 and
ebf63a2e149023f8d782f7de7f8f923f), and `make signoff SIGNOFF_SETS=1ghz SIGNOFF_ARGS=--release` gave SIGNOFF PASS for
`signoff/nisqually_ptd_1ghz.toml` with every own check of the grade's layout passed (`runs/release_2_0.rst`). The next
chip version runs clk_core at 1 GHz, and the grade follows it with release 1.2's function in its base layers, clk_rx and
scan_clk at their rates, and the outline, ports, pin shapes, pin order and hand-off set of release 1.2, which the
sign-off's frozen check and `make grade-lef-compare` hold. It is a new layout (`make ... LAYOUT_SET=1ghz`) from release
1.2's RTL, with constraints of its own at 1.0 ns (`constraints/1ghz`), the die, core and pins of release 1.2, the bus stages
held to the corridor's ends, and grade steps in the flow (`flow/grade_1ghz.tcl`) for clock slew and for setup on the
global routes. Its one RTL change (`grade_1ghz/rtl.patch`) holds the elastic buffer's reset acknowledge two clk_core
cycles longer, because at 1 GHz the ingest could take a word one clk_rx cycle earlier than the Interface specification
allows after a clk_core reset. The search that closed it is in `runs/grade_1ghz_search.rst`, and the Specification
(Release 2.0) derives the grade. Its record rows in `runs/signoff.csv` were written by run record_2_0 on the same layout.
The commits between b930716 and release 2.1's work changed only the README, `doc/`, `runs/` and
`tools/README.rst`; release 2.1's flow changes are hooks that release 2.0 leaves unused, and run release_2_1 rebuilt
release 2.0's routed DEF byte for byte.

**Release 1.2** is commit 4e04d16, signed off on run release_1_2: `make signoff SIGNOFF_ARGS=--release` on a clean
checkout gave SIGNOFF PASS for both sign-off configurations, release 1.1's (`signoff/nisqually_ptd.toml`) and
release 1.2's (`signoff/nisqually_ptd_eco1.toml`), and every own check of both final layouts passed. Release 1.2
counts every configuration write that the block ignores in discarded_words, so that trace software can tell that a
setting was lost (Interface specification, Configuration). It is a fix in metal only on the release 1.1 layout: the
RTL, model and bench change in `eco/release_1_2.patch`, which make applies to a copy in `build/eco1/src`, and the ECO
stages (`flow/eco_*.tcl`, `flow/eco_hold_wires.py`) connect five spare cells of clusters x3_y13 and x9_y13 and route
the 14 changed nets alone. No cell is added, removed, moved or resized, the fill and the clock tree stay, and only the
masks M1 to M4 and V1 to V3 change; V4 and everything above is held unchanged by the sign-off's frozen check. The
fix is derived in the Specification (Changes after tape-out) and recorded in `runs/release_1_2.rst`, with the used
spares, the rerouted nets and every figure against release 1.1. The record `runs/signoff.csv` holds both
configurations; release 1.2's rows were written by run record_1_2 on the same layout. The commits between 4e04d16
and the grade's work changed only `runs/`, `doc/`, the README and comments in `flow/eco_spares.tcl`; the ECO stages
made again after that comment change, and in runs release_2_0 and release_2_1, gave the same DEF (MD5
ebf63a2e149023f8d782f7de7f8f923f).

**Release 1.1** is commit 3fc37ad, signed off on run release_1_1 (`runs/release_1_1.rst`): 70 clusters of spare cells
on a grid over the core and decap fill, added to release 1.0. Run release_1_2 rebuilt its routed DEF byte for byte (MD5
f12feffe6ac77923d4e72e05673b3b18) and signed it off again with its own configuration.

**Release 1.0** is commit 7e1289d, signed off on run release_1_0 (`runs/release_1_0.rst`), with the same RTL and outline,
no spare cells and plain fill.

The RTL of releases 1.0 to 1.2 is frozen at commit 01eee95, with the outline of 186.516 x 187.650 um that 52%
utilization gives (35,000 um2); both grades and release 2.2 keep it, and releases 3.0 and 3.1 have their own. The figures below come from run release_1_2 on the ECO's layout,
run release_2_0 on the grade's, run release_2_1 on release 2.1's, run record_3_0b on release 3.0's, whose layout run release_3_0b rebuilt, and runs record_2_2 and record_3_1 on releases 2.2 and 3.1 (records in `runs/`). Every figure on a macro path rests on the typical-only SRAM
views, with the 10% derate that the constraints give them, so it is an estimate.

| Target | Specification | Release 1.2, 800 MHz (run release_1_2) | Release 2.0, 1 GHz (run release_2_0) | Release 2.1, 1 GHz (run release_2_1) | Release 3.0, 40 cores, 1 GHz (run record_3_0b) | Release 2.2, 1 GHz, repaired (run record_2_2) | Release 3.1, 40 cores, repaired (run record_3_1) |
|---|---|---|---| --- | --- | --- | --- |
| Port throughput, workload | 5.0 GB/s, no word dropped | 5.000 GB/s, 0 words dropped | 5.000 GB/s, 0 words dropped (bench at 1.0 ns) | 5.000 GB/s, 0 words dropped | 5.000 GB/s, 0 words dropped, 40 tags | 5.000 GB/s, 0 words dropped; dense trace on two cores of each lane with the allowed pauses, 0 dropped | 5.000 GB/s, 0 words dropped, 40 tags; dense trace on two cores of each lane with the allowed pauses, 0 dropped |
| Setup at SS, func and capture | clk_core 1.25 ns (800 MHz) or 1.0 ns (1 GHz), clk_rx 1.6 ns, 38 and 48 ps uncertainty, 5% OCV | +98.5 ps, the worst of both clocks | +29.6 ps, the worst of both clocks (lane 1's parse) | +25.2 ps (lane 1's parse) | +20.8 ps (lane 1's parse) | +37.2 ps (lane 0's parse) | +20.8 ps (lane 1's parse) |
| Setup at SS, shift | scan_clk 10 ns, 300 ps uncertainty | +906.0 ps | +697.8 ps | +706.6 ps | +709.0 ps | +692.5 ps | +649.8 ps |
| Hold at SS and FF, every mode | 8 ps uncertainty | +4.8 ps at FF, +18.2 ps at SS | +4.6 ps at FF, +17.0 ps at SS | +4.1 ps at FF, +20.8 ps at SS | +3.3 ps at FF, +20.1 ps at SS | +4.0 ps at FF (3.979), +19.8 ps at SS | +4.3 ps at FF, +16.2 ps at SS |
| Insertion delay from each clock pin | at most 350 ps per domain and mode, OCC included | 331.1 ps at most (capture clk_core) | 322.4 ps at most (capture clk_core) | 342.4 ps at most (capture clk_core, an output-buffer macro pin) | 324.9 ps at most (capture clk_core, lane 0's first return-stack macro pin, 2.0 ps after the latest register) | 333.3 ps at most (capture clk_core) | 325.4 ps at most (capture clk_core, a register of the formatter's packer) |
| Skew | at most 80 ps per domain and mode | 49.6 ps by the own clock report; 64.7 ps by the sign-off's measure, which counts the scan lock-up latch at its falling edge | 40.8 ps by the own clock report; 56.3 ps by the sign-off's measure | 58.8 ps by the own clock report; 63.0 ps by the sign-off's measure | 46.2 ps by the own clock report; 55.3 ps by the sign-off's measure | 51.3 ps by the own clock report; 62.3 ps by the sign-off's measure | 55.8 ps by the own clock report; 73.6 ps by the sign-off's measure |
| Clock-path slew | 45 ps, the layout's constraints | 44.2 ps at most at SS, 35.0 ps at FF, every tree pin | 41.4 ps at most at SS, 35.8 ps at FF | 44.1 ps at most at SS, 39.1 ps at FF | 42.9 ps at most at SS, 36.4 ps at FF | 41.3 ps at most at SS, 35.4 ps at FF | 43.0 ps at most at SS, 39.7 ps at FF |
| SLVT share | at most 32% of cells | 4.9% (2,553 of 52,592 cells) | 5.1% (2,723 of 53,676 cells), 62.6% of the cells' leakage | 4.6% (2,472 of 54,310 cells), 62.0% of the cells' leakage | 6.7% (3,882 of 58,113 cells), 66.5% of the cells' leakage | 4.1% (2,233 of 54,395 cells) | 5.2% (2,987 of 57,043 cells) |
| Starting utilization | 52% | 51.9% at the floorplan; routed 57.6% with the spares, 94.5% with the decaps | 52.1% at the floorplan in the fixed outline; routed 58.0% with the spares | 52.1% at the floorplan; routed 58.2% with the spares | 52.0% at the floorplan; routed 57.9% with the spares | 52.5% at the floorplan in the fixed outline (52.47%); routed 58.6% with the spares | 52.0% at the floorplan; routed 57.7% with the spares |
| Core outline | 1:1 to 1.2:1, taller along the bus | 184.36 x 185.49 um (1.006), die 186.516 x 187.650 um | the same, with release 1.2's pins and pin order | the same, with release 1.2's pins and pin order | 186.03 x 204.66 um (1.100), die 188.19 x 206.82 um, with release 2.1's pin order | the same, with release 1.2's pins and pin order | 186.52 x 205.20 um (1.100), die 188.676 x 207.360 um, with release 2.2's pin order |
| Die area (release 3.0) | 37,500 to 40,500 um2, the outline that 52% gives | not applicable | not applicable | not applicable | 38,921.5 um2 | not applicable | 39,123.9 um2 |
| Placed cells | about 50,000 | 52,592 routed (910 spare cells, 1,454 hold buffers), plus the taps and the fill (52,507 decaps) | 53,676 routed (910 spare cells, 1,645 hold buffers), plus the taps and the fill | 54,310 routed (910 spare cells, 20 macro gates, 1,820 hold buffers), plus the taps and the fill | 58,113 routed (858 spare cells, 22 macro gates, 2,061 hold buffers), plus the taps and the fill | 54,395 routed (910 spare cells, 24 macro gates, 1,942 hold buffers), plus the taps and the fill | 57,043 routed (858 spare cells, 26 macro gates, 1,797 hold buffers), plus the taps and the fill |
| Signal layers | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 |
| Router DRC | none | 0 markers; the ECO's router left 0 as well | 0 markers | 0 markers | 0 markers | 0 markers | 0 markers |
| Static IR drop | 3% per rail, macro powers at the grade's rate | 1.20% (8.4 mV), fed over the M8 pins | 1.40% (9.8 mV) | 1.14% (8.0 mV) | 1.12% (7.8 mV) | 1.15% (8.0 mV) | 1.12% (7.8 mV) |
| Power, workload | reported | 86.07 mW | 104.55 mW (clock tree 4.80, sequential 9.27, combinational 6.26, macros 84.21, leakage 2.43) | 64.24 mW (clock tree 4.73, sequential 9.32, combinational 6.40, macros 43.79, leakage 2.43) | 69.11 mW (clock tree 5.01, sequential 9.56, combinational 6.80, macros 47.74) | 68.29 mW (clock tree 4.34, sequential 9.23, combinational 6.71, macros 48.01) | 72.66 mW (clock tree 4.57, sequential 9.74, combinational 6.46, macros 51.89) |
| Power ceiling, workload (release 2.1) | at most 80 mW at 1 GHz | not applicable | 104.55 mW, no ceiling then | 64.24 mW | 69.11 mW | 68.29 mW | 72.66 mW |
| Scan | 32 chains of at most 500 flops | 32 chains of 417 and 418 with the 70 spare flops, ordered on the clock tree, shifted through on the netlist | the same | the same, the macro gates open in shift | 32 chains of 456 and 457, shifted through on the netlist | 32 chains of 417 and 418, shifted through on the netlist | 32 chains of 456 and 457, shifted through on the netlist |
| OCC pulses | exactly the programmed pulses, none on the other domain, none under 45% of the period | met for every count on both OCCs at full rates, with zero delay and with the layout's delays at SS and FF | met at clk_core 1.0 ns; narrowest clk_core pulse 0.501 ns with the layout's delays (450 ps allowed) | met at clk_core 1.0 ns; narrowest clk_core pulse 0.500 ns with the layout's delays | met at clk_core 1.0 ns; narrowest clk_core pulse 0.501 ns with the layout's delays | met at clk_core 1.0 ns; narrowest clk_core pulse 0.498 ns with the layout's delays | met at clk_core 1.0 ns; narrowest clk_core pulse 0.499 ns with the layout's delays |
| Coverage | 90% of lines and branches | 99.88% of lines, 99.50% of branches | 99.88% of lines, 99.50% of branches | 99.88% of lines, 99.50% of branches | 99.88% of lines, 99.50% of branches | 99.88% of lines, 99.52% of branches | 99.88% of lines, 99.52% of branches |
| Mutants | 90% in each class | 93.3% and 90% | 93.3% and 90%; two survivors proved equal, two listed in `tb/pending` | 93.3% and 90%; no new survivor | 93.3% and 90%; release 2.1's four survivors, listed in `tb/pending` | 93.3% and 90% (run release_2_2c); survivors listed in `tb/pending` or proved equal | 96.7% and 90%; survivors listed in `tb/pending` or proved equal |
| Metal-only fix (release 1.2) | no cell added, removed, resized or moved; at most 14 nets rerouted (Specification, Changes after tape-out) | 0, 0, 0, 0; 14 nets, on M1 to M4 and V1 to V3 only | not applicable (a new layout) | not applicable | not applicable | not applicable | not applicable |

The clock trunk has the plan's double spacing but not its double width, because ASAP7 allows no such width on M6 and M7
(record clock_tree_first); only the root wire of clk_core is 0.16 um wide.

## Test command

```
bash .ci/run
```

It runs `make ci`: the sign-off of the sources (lock, design.json, the bench in Verilator, coverage, mutants), the flow from
synthesis through placement with its own checks (timing in every mode, legal macros, connected supplies, the floorplan, scan
and cell check and its failing cases, and the early sign-off of the placed DEF), the equivalence proof of the placed netlist
against the RTL, and the clock trees, routing, ECO and GDS with the checks of the final layout (floorplan, scan and cell
targets, insertion, skew and clock slew, the chain trace, the netlist simulations with zero delay and with the layout's
delays, the spare cells against their plan, the hand-off set for the chip top and the comparison of its timing models with the block, each also shown
failing on a broken input). For release 1.2 it also runs the ECO stages on that layout with the spare check of the
ECO's layout and its two failing cases, and the patched bench's new test on the patched RTL with its expected failure
on the release 1.1 RTL. For the 1 GHz grade it runs the sign-off of the grade's sources (lock, design, the bench at
1.0 ns, coverage, mutants), the grade's flow through placement with its own checks and the early sign-off, the check of
the grade's pin table against release 1.2's layout, and the grade's reset seed with its expected failure on the
release 1.2 RTL. For release 2.3 it runs the sign-off of its sources (lock, design, the bench at 1.0 ns, coverage,
mutants) and the wrapper proofs with their failing controls, for release 3.2 the sign-off of its sources with the
bench at 40 cores, the repair's four tests alone on the RTL of releases 2.1 and 3.0, and pop_pairs alone on the RTL of
releases 2.2 and 3.1, where each must fail with its own line. The proof of lane 0's packer slot mutant runs on release
2.0's lane and on release 3.2's at 20 cores per lane, each with its failing control. It closes with a line `N passed, N failed`. On a clean checkout of commit 8024bc5 with an empty HOME it gave 13 passed,
0 failed, in 48 minutes at the lowest priority beside run release_3_2b. On a clean checkout of commit db76f38 with an empty HOME it gave 12 passed, 0 failed, in 50
minutes at the lowest priority beside the release run of release 2.3. On a clean checkout of commit ae075a5 with an empty HOME it gave 12 passed,
0 failed, in 16 minutes on an otherwise quiet machine, and commit 25c7c36 the same in 25 minutes at the lowest priority
beside the sign-off runs of releases 2.2 and 3.1 (a load of about 20 on 15 cores); commit 49fbb59, before the repair, gave 11 passed in 48 minutes beside release 3.0's release run, and commit
3272d84, before release 3.0's addition, 10 passed in 23 minutes on an otherwise quiet machine.

The whole sign-off is `make signoff`, which rebuilds what it needs from a clean checkout. It runs the project's own checks
of release 1.1's final layout and `signoff run signoff/nisqually_ptd.toml`, then the same own checks of the release 1.2
layout with those of the ECO (its spare check's failing cases, the new test and its expected failure, the comparison of
the two syntheses and its failing case, and the equivalence proof of the ECO's netlist against the patched RTL) and
`signoff run signoff/nisqually_ptd_eco1.toml`, and last the own checks of the 1 GHz grade's layout with those of the
grade (the pin table and the abstract against release 1.2's with the abstract's failing case, the saturation and
slot-mutant proofs with their failing controls, the continue_end proof on the grade's lane, the reset seed and its
expected failure on release 1.2's RTL, and the leakage by threshold voltage with its failing case) and `signoff run
signoff/nisqually_ptd_1ghz.toml`, and last the own checks of release 2.3's layout with those of the release (the pin
table, the abstract against release 1.2's, the leakage by threshold voltage, the power report by group with its
failing case, the wrapper proofs, the reset check of the macro gates with its failing cases, and release 2.0's three
proofs on the lanes and the dispatcher, which the release leaves as they were, with the ECO's own: the equivalence
proof of its netlist against the patched RTL, the signature check of both changed netlists against the patched RTL's
synthesis and its failing case, and pop_pairs failing on release 2.2's RTL) and `signoff run
signoff/nisqually_ptd_1ghz_lp.toml`, and last the own checks of release 3.2's layout with those of the derivative
(the pin order against release 2.2's layout and the corridor check, each with its failing case, the leakage by
threshold voltage, the power report, the wrapper proofs, the reset check of its 26 macro gates, release 2.0's three
proofs, the slot-mutant proof on its own lane at 20 cores per lane, and the ECO's own) and `signoff run signoff/nisqually_ptd_40core.toml`. `SIGNOFF_SETS` picks the configurations (`base`, `eco1`,
`1ghz`, `1ghz_lp`, `40core`; all five by default), and `SIGNOFF_ARGS=--release` makes it a release. The sign-off of the patched sources (bench, coverage, mutants
of the release 1.2 configuration), release 2.1's flow and layout checks, the own checks other than those named above,
and the DRC draws run in `make signoff` only, not in CI. From a clean checkout it took 56 minutes on run release_1_0, 68 minutes on run release_1_1, 136
minutes for both 800 MHz configurations on run release_1_2, 61 minutes for the grade alone on run release_2_0 (6 for the three layouts,
55 for its checks and sign-off), 83 minutes for release 2.1 alone on run release_2_1 (8 for all four
layouts, 75 for its checks and sign-off), and 105 minutes for release 3.0 alone on run release_3_0b (9.4 for all five layouts, 95 for its checks and
sign-off, beside DRC draws and a CI dry run at lower priority), the last five on
cores shared with other runs; all five configurations take about the sum, so CI leaves it out. The derivative's bench
runs at other sizes (`make derivative-bench`, `derivative-bench-release-2-1`, `derivative-bench-sizes`,
`derivative-bench-count-test`) run by hand, outside both.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which judges every level; only its SIGNOFF PASS signs the
block off. Synthesis, placement and routing, simulation and equivalence run on the team's tools, which `tools/README.rst` lists
with their versions and the steps they run. The rest uses open tools on the machine: OpenROAD (pictures), KLayout (the GDS
merge), Verilator (the bench, as sign-off runs it), Yosys with its SystemVerilog frontend, SBY and Z3 (the proofs),
Python 3 and ImageMagick. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, and `rtl/sram_models/` with our behavioural models of the macros |
| `model/`, `tb/` | The reference model and the self-checking testbench; `tb/gate/` holds the netlist benches (scan shift, OCC pulses, reset from X), `tb/cell_models/` models of the kit cells that the RTL instantiates, and `tb/pending` the weaknesses that the locked bench leaves |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, `capture.sdc`) and the layout's own set; `constraints/1ghz/` the same for the 1 GHz grade, `constraints/1ghz_lp/` release 2.1's, links to the grade's but for the layout's own set, and `constraints/40core/` release 3.0's, links to release 2.1's |
| `flow/` | Floorplan, macro and pin placement, power grid, scan, placement, clock tree, routing and ECO scripts; `flow/grade_1ghz.tcl` the grade's steps, `flow/grade_1ghz_lp.tcl` release 2.1's and `flow/derivative_40core.tcl` release 3.0's |
| `eco/`, `grade_1ghz/`, `grade_1ghz_lp/`, `repair/`, `derivative_40core/` | Release 1.2's patch and design file; the grade's RTL patch, design file and pin table of release 1.2; release 2.1's RTL patch and design file; the repair's RTL patch and bench and model patch of releases 2.2 and 3.1, and the return window's RTL patch of releases 2.3 and 3.2; the derivative's RTL patch, bench and model patch and design file |
| `tests/` | Broken and shadow inputs of the own checks, and `tests/proofs/` the formal proofs' properties |
| `tools/` | Everything that names the team's tools |
| `signoff/` | Sign-off configurations, the specification's locked limits of each grade |
| `doc/` | Specification, interface specification, integration notes, design review |
| `runs/` | Run records, the table of runs and the sign-off figures |
| `scripts/` | The project's own checks, the GDS merge and the CI driver |

## Building

`make synth`, `make floorplan` and `make place` build the stages into `build/flow/`, each saving a database and a DEF.
`make timing` reports every mode, `make checks` holds macros and supplies, `make check-floorplan` the floorplan and scan
targets, `make equivalence` proves the placed netlist against the RTL and `make early` runs the early sign-off. `make cts`,
`make route` and `make eco` build the clock trees, the routed layout and its last hold repair into `build/flow_cts/`, and
`make gds` merges the GDS. `make check-final`, `make check-spares`, `make clock-report` and `make netlist-sims-test` check
the final layout,
`make handoff` writes the full set for the chip top into `build/views/` (GDS, abstract LEF, a timing model per mode and
corner, netlist, SPEF, an SDC per mode, the pin order, the OCC programming table and the spare-cell list) and checks it, `make compare-views`
holds every model arc to the block's own timing, `make hold-report`, `make scan-enable-report` and `make release-figures`
report the hold buffers, scan_en's arrival and the known risks, `make mutant-proof` proves lane 0's surviving mutant
equivalent, `make drc-seeds` runs the sign-off's DRC on ten further draws of windows and lists the windows that they
cover, and `make picture` draws the layout. Release 1.2's ECO is built by `make eco-source` (the patched copy),
`make eco-synth`, `make eco-layout` and `make eco-gds` into `build/eco1/`, and every check and view target above takes
`LAYOUT_SET=eco1` to read the ECO's layout and write under `build/eco1/`. The 1 GHz grade builds with `LAYOUT_SET=1ghz`
on every flow, check and view target above, into `build/1ghz/` (`make grade-source` writes its patched copy); `make
grade-pins-check`, `make grade-lef-compare`, `make saturation-proof`, `make slot-mutant-proof`, `make
grade-mutant-proof`, `make grade-bench-reset`, `make grade-bench-release-1-2` and `make leakage-by-vt` are its own
checks. Release 2.3 (release 2.1 with the repair and the mended return window) builds with `LAYOUT_SET=1ghz_lp` into
`build/1ghz_lp/` (`make low-power-source` writes its patched copy, the RTL and the bench apart, `make
low-power-layout` runs the flow to its final layout after the third ECO stage and the return window's ECO); `make power-report` (on any layout set), `make wrapper-proofs` and `make
reset-x-gates-test` are its own checks, and `make repair-bench-release-2-1` and `make repair-bench-release-3-0` run
the repair's four tests on the RTL of releases 2.1 and 3.0, where each must fail (`make repair-bench-fail` takes any
other RTL). Release 3.2 (release 3.0 with the repair and the mended return window) builds with `LAYOUT_SET=40core`
into `build/40core/` (`make derivative-source` writes its patched copy, the RTL and the bench apart, and `make
low-power-layout` runs its flow to the final layout); `make derivative-pins-check`, `make check-corridor-test`, `make derivative-slot-proof` and the
bench targets of `scripts/derivative_bench.mk` are its own. In both sets the layout of release 2.2 or 3.1 is built
from its own RTL in `base_src`, and `make window-layout` runs the ECO on it into `flow_cts/window/`, with the changed
synthesized netlist beside it; `make window-equivalence`, `make window-compare`, `make window-compare-test` and `make
window-bench-release` are the ECO's own checks, and `make release-synth` synthesizes the patched RTL for the last
three. Releases 2.1 and 3.0 themselves build from their commits (Status). Each stage runs on 4 threads, so make repeats a layout exactly. The integration notes list the views that the
chip top takes.

## Open items

Releases 1.1 to 3.2 close every item of the sign-off command and every own check; what follows is left to the chip
top, a known limit of the kit or a miss of the repair, and holds for every release unless it names one. Items that name
releases 2.1, 3.0, 2.2 and 3.1 hold for those releases as released.

- Releases 1.0 to 3.0 carry the four defects that releases 2.2 and 3.1 repair, and releases 2.2 and 3.1 the return
  window's defect that releases 2.3 and 3.2 mend (Status).
- The return window's mend was to leave every figure stated before as it was or better. Two moved: the wire length, by
  4 um in release 2.3 (560,750 against 560,746 um) and 12 um in release 3.2 (577,396 against 577,384 um), from the two
  nets routed again, and release 3.2's mutant draw, 93.3% of all against release 3.1's 96.7%. The difference is lane
  0's packer slot mutant, which both draws hold: in release 3.1's the sign-off proved it equivalent and drew another,
  in release 3.2's its proof of it ended without a verdict, so it counts as a survivor. It is equivalent, so no test
  can catch it: `make derivative-slot-proof` proves it equal on release 3.2's lane at 20 cores per lane (`tb/pending`). Every timing, power, IR, clock and cell figure is release 2.2's and 3.1's (Specification, Release
  2.3 and 3.2, Results). Release 2.3's bench runs returns seed 13 in place of seed 21 to keep lane 1's update_step
  mutant caught.
- pop_pairs can break the 3-ahead rule only in its last pattern, which holds rec_ready low; only three of its eight
  patterns fail on release 2.2's and 3.1's RTL; and the Interface specification gives no loss-free rule for light
  trace with pops closer than 12 cycles, so the test takes the single core's rate under Trace port to hold with any
  pops (`tb/pending`).
- The repair of releases 2.2 and 3.1 was to leave every figure stated before as it was or better. These got worse. Workload power: 68.29 mW
  against release 2.1's 64.24 and 72.66 against release 3.0's 69.11, of which 2.5 mW is the locked fixed power of
  eight 128x64 macros against four 256x64, 0.52 mW their leakage, and about 1.2 mW more clock-pin energy, since
  records are written beside the reads of a backlog; a variant that wrote only under queue pressure dropped words at
  800 MHz. Release 2.2: hold at FF +3.98 ps against +4.08, static IR drop 1.15% against 1.14%, 1,942 hold buffers
  against 1,820, shift setup +692.5 ps against +706.6, narrowest clk_core OCC pulse 0.498 ns against 0.500. Release
  3.1: clock skew 73.6 ps by the sign-off's measure against 55.3 (55.8 against 46.2 by the own report, under the 80 ps
  limit), capture insertion 325.4 ps against 324.9, clock-path slew 43.0 / 39.7 ps against 42.9 / 36.4, hold at SS
  +16.2 ps against +20.1, shift setup +649.8 ps against +709.0. Setup at SS improved to +37.2 ps in release 2.2 and
  stayed at +20.8 ps in release 3.1.
- The output buffer of releases 2.2 and 3.1 has eight fakeram7_128x64 macros where the requirements name four 256x64,
  so the blocks have 22 and 24 SRAM macros where the requirements name 18 for the plan.
- The sign-off's timer does not time through the reset synchronizer's set arc: a bound from rst_core_n through it to
  the registers behind rec_valid and cap_out_ctrl matched no path (runs, Releases 2.2 and 3.1). The third-edge rule of
  the Interface specification (Resets) rests on the bounds that are timed and on the set arc's Liberty delay
  (Specification, Resets).
- The sign-off takes twelve bench runs at most, so the repair's four tests run at the end of existing runs (returns,
  queues, decode), and dense_pause runs there at 1.0 ns with 100-cycle pauses only; at 1.25 ns and with 200-cycle
  pauses it was run by hand (runs, Releases 2.2 and 3.1).
- make's proofs of the two lane survivors (`make slot-mutant-proof`, `make grade-mutant-proof`) and of the saturation of
  discarded_words read release 2.0's lane and dispatcher, which the repair changed (the restart entry). Both lane
  proofs passed by hand on release 2.2's lane at 16 cores per lane. `make derivative-slot-proof` proves the slot
  survivor on release 3.2's lane at 20 cores per lane (the lane file of releases 2.2 to 3.2); the continue_end proof was
  not run at 20, and no proof was run on the repaired dispatcher (`tb/pending`).
- Release 3.1 has no sign-off run with `--release`; its record run is the sign-off of its layout. A run with
  `--release --record` (release_2_2b) is refused by the sign-off, which ran nothing then. The record rows of
  `nisqually_ptd_1ghz_lp` and `nisqually_ptd_40core` in `runs/signoff.csv` are releases 2.3's and 3.2's, from runs
  record_2_3 and record_3_2 (each SIGNOFF PASS, 29 passed, on the release layouts 423e478b and 02727283); they differ
  from release 2.2's and 3.1's rows only in the wire length and in the fourth decimal of the power.

- Release 3.0's first release run (release_3_0, commit a60e9fb) failed one arc of `make compare-views
  LAYOUT_SET=40core` by 0.03 ps: with 5 to 30 um of wire between the cap_in pins and their first cells, the models'
  lumped pin load drifted from the block by up to 1.19 ps; ideal-ramp runs showed interpolation adding at most 0.06 ps.
  The release layout keeps the bus port cells within 2.5 um of their pins, and the comparison passes (integration
  notes, Pin wires and the models). A chip top that drives these pins through long wires of its own times them like
  any cell's pins.
- Release 3.0's two of lane 0's return-stack macro pins are the latest capture sinks of clk_core (324.9 and 323.5 ps,
  2.0 ps after the latest register), which the plan meant to avoid; they are 25 ps under the 350 ps limit. On the first
  layout no macro pin was among the latest five.
- Release 3.0's hold at FF is +3.3 ps at sign-off, on top of the 8 ps hold uncertainty (the own clock report gives
  +5.3 ps); its setup at SS is +20.8 ps, on lane 1's parse as in release 2.1 (+25.2 ps there).
- Release 3.0's two lane survivors are proved on the lane file that it keeps, at the lane's default of 16 cores per
  lane; the proofs were not rerun at 20. Counts above 20 per lane leave the upper cores without a return stack, and
  nothing stops such a build at elaboration (a copy at 24 per lane fails the returns test); the requirements accept 12
  to 20.
- In releases 2.1 and 3.0 the elastic buffer's write clocks are the latest clk_rx sinks in capture, about 11 ps after
  the latest clk_rx register and over 70 ps under the limit.
- Release 2.1's release run read an older copy of the locked files beside its checkout, which lacked release 2.1's
  limits, so its lock check passed with the note that the configuration includes no locked limits; its record run
  (record_2_1) ran beside the current lock and gave the same figures. Release 3.0's release runs ran beside the
  current lock.

- The saturation of discarded_words by ignored writes is not simulated, since the bench would have to preset the
  counter inside the design. `make saturation-proof` proves it instead on the grade's dispatcher, whose counter is
  release 1.2's: at all ones it stays there, and otherwise it counts by exactly one per trace discard or ignored write.
  The bench runs at CORES_PER_LANE = 16 only.
- Release 1.2's mutant draw left a survivor in lane 0's slot placement (``offset[14:12] + 3'd1``). `make
  slot-mutant-proof` proves the mutated lane equal to the RTL's at every output with stalls, by induction, and its
  control with a wrong mask fails; the lane is the same in releases 1.2 and 2.0. The proof writes the lane's clock
  gates as enables, holds scan_enable low and drives the read port as the dispatcher does.
- Release 2.1's two output-buffer macro pins (out_ram2, out_ram0) are the latest capture sinks of clk_core, at 342.4
  and 337.2 ps, which the plan meant to avoid; they are 7.6 ps under the 350 ps limit, and their gates, 28 and 43 um
  from the feed buffers, share one driver.
- Release 2.1's wrapper proofs take the ICG from its Liberty function, not from its transistors, and assume that both
  wrappers start with equal contents, since the macro models have no reset; setup of each enable at its gate is left
  to timing, where the worst is +70.6 ps.
- Synthesis of releases 2.0 and 2.1 reads no constraints file through a link, so `ports.sdc` and `scan.sdc`, which
  `constraints/1ghz/` links to, are not read there; the placement and later stages read them, and the layouts close.
  Found on release 2.1 and left as it is, so that release 2.0 rebuilds as it was. Release 3.0's synthesis reads its
  constraints whole, with the constraint folder as the design folder.
- The grade's mutant draw left four survivors within the bars, and release 2.1's draw the same four: the slot placement above, lane 0's continue_end[1]
  (`make grade-mutant-proof`), drop_count bit 26, which needs 2^26 dropped pops, and write_defer, which changes only an
  order that the specification leaves free. The last two are listed in `tb/pending`.
- The grade's RTL patch was called for by a bench report at 1.0 ns (reset seed 3), not by a path report; no path report
  called for retiming. The bench cannot offer more than the port's 5 GB/s, so the lanes' 8 GB/s of parse capacity at
  1 GHz is not measured.
- The timing models' clock-to-output arcs leave out the 5% OCV derate, which the hand-off SDCs carry and the top must
  apply, and the models keep no exception on an inner point (integration notes).
- Hold at FF has 4.8 ps to spare at sign-off on release 1.2, 4.6 ps on release 2.0 and 4.1 ps on release 2.1, on top of the 8 ps hold
  uncertainty. A top that times the block flat may see a few picoseconds less.
- The SRAMs have typical views only, and no layout in the kit, so macro paths are estimates and the macros are black boxes
  in DRC and LVS. The decaps have no Liberty view, so the power leaves out their leakage.
- DRC does not cover the whole die. Each sign-off run draws 73 of its 361 windows. Ten further seeds on each of the
  release 1.0, 1.1, 1.2 and 2.1 layouts all passed, and covered 234, 233, 233 and 233 windows with the sign-off's own
  draw; the further seeds were not run on release 2.0. On release 3.0's first layout all ten passed and covered 233
  windows with the sign-off's own draw; on its release layout all ten passed
  again and cover 234 windows with the sign-off's own draw (`runs/drc_seeds.rst`). Most windows that no draw
  reached lie under the SRAM macros; on release 1.2 four of them hold part of the fix's longest net, where the router's
  check and the sign-off's routing check stand in (`runs/drc_seeds.rst`, `runs/release_1_2.rst`).
- The sign-off gives 64.7 ps (release 1.2), 56.3 ps (release 2.0), 63.0 ps (release 2.1) and 55.3 ps (release 3.0)
  of clock skew where the own clock report gives 49.6, 40.8, 58.8 and 46.2 ps per domain and mode. The sign-off counts
  the scan lock-up latch at its falling, active edge and the OCC's window flops on the clk_core root (design review, Later cases). All are under the 80 ps limit.
- Capture insertion of clk_core is 331.1 ps on release 1.2, 1.1 ps over the aim of 330 ps; release 2.0's is 322.4 ps,
  release 2.1's 342.4 ps and release 3.0's 324.9 ps, under its aim of 340 ps.
- 1,454 hold buffers remain on release 1.2, 1,645 on release 2.0, 1,820 on release 2.1 and 2,061 on release 3.0 (1,141 at the port registers, 233 more than on its first layout,
  since the port cells beside the bus pins shorten the cap_in paths; 496 at release 2.1's SRAM inputs,
  whose clocks come later behind the gates), most at the port registers (495 and 905; on the
  grade most of them on cap_in, whose first stage stands within 16 um of its pins), the SRAM inputs (419 and 394) and
  scan links (491 and 302).
- The return-stack rows sit west of the corridor rather than in the middle third, because the macro plan sets the core width.
- The output rule for dense trace (Interface specification, Output handshake) binds the image-walk block, and at
  CORES_PER_LANE = 12 one return-stack macro per lane would be idle.
- Releases 1.1 and 1.2 keep three survivors within the bars: lane 0's continue_end[1] is equivalent (`make
  mutant-proof`), drop_count bit 26 needs 2^26 dropped pops, and write_defer changes only an order that the
  specification leaves free (record bench).
- Structural repeats that remain: the chain assembly in `flow/scan_stitch.tcl` and `flow/scan_reorder.tcl`, the
  netlist benches' common instance and clock set-up in `tb/gate/`, the reading of the LEFs in the ECO's routing and
  final steps, which repeats that of `flow/setup.tcl` because release 1.1's flow scripts stay as they were, the
  grade's clock-driver sizing loop, which repeats the tree stage's for the same reason, the grade's constraints, which
  repeat release 1.2's with their 1 GHz bounds, release 2.1's layout constraints, which repeat release 2.0's because
synthesis reads no file through a link, the twin buffer of the ECO stages, which follows the tree stage's clock buffer
insertion, the derivative's pin step, which finds the corridor's blockage as the grade's bus-stage step does, the three wrapper proofs' harnesses, which differ only in their ports, the copy of release 2.2's bench and model in `scripts/low_power.mk`, which follows the derivative's in `scripts/derivative.mk`, and the proof targets, which follow
`scripts/mutant_proof.mk` (the wrapper proofs' run macro follows `scripts/proofs.mk`).
