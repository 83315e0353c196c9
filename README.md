# Nisqually-PTD

Nisqually-PTD is the processor-trace decode slice of a trace-probe ASIC. It takes the words of one 40 Gb/s trace port at
625 MHz, keeps the trace of up to 32 host cores apart, decodes each core's packets into branch records with two 4-byte-per-cycle
lanes, and sends 256-bit records east to the image-walk block, which answers with call and return marks served from per-core
return stacks. A 256-bit capture-write bus passes north to south through it in exactly two cycles. The block is hardened flat
in ASAP7 at 800 MHz on the slow corner (SS, 0.63 V, 100 C), with about 50,000 placed cells and 18 SRAM macros.

![Routed layout](runs/layout_release_1_2.png)

The picture is the routed design of release 1.2, with the fill and the taps left out, the spare-cell clusters in
orange and the fix's nets in yellow (`runs/layout_release_1_2_detail.png` shows them closer): return-stack macros along the north and south edges, the elastic buffer on the west edge with the reassembly
macros east of it, the output buffer on the east side, and the corridor of the capture-write bus down the middle, full of
its repeaters.

## Status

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
configurations; release 1.2's rows were written by run record_1_2 on the same layout. Commits after 4e04d16 change
only `runs/`, `doc/`, the README and comments in `flow/eco_spares.tcl`; the ECO stages made again after that comment
change gave the same DEF (MD5 ebf63a2e149023f8d782f7de7f8f923f).

**Release 1.1** is commit 3fc37ad, signed off on run release_1_1 (`runs/release_1_1.rst`): 70 clusters of spare cells
on a grid over the core and decap fill, added to release 1.0. Run release_1_2 rebuilt its routed DEF byte for byte (MD5
f12feffe6ac77923d4e72e05673b3b18) and signed it off again with its own configuration.

**Release 1.0** is commit 7e1289d, signed off on run release_1_0 (`runs/release_1_0.rst`), with the same RTL and outline,
no spare cells and plain fill.

The RTL is frozen at commit 01eee95, with the outline of 186.516 x 187.650 um that 52% utilization gives (35,000 um2).
The figures below come from run release_1_2 on the ECO's layout (records in `runs/`). Every figure on a macro path rests on the typical-only
SRAM views, with the 10% derate that the constraints give them, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Port throughput, workload | 5.0 GB/s, no word dropped | 5.000 GB/s, 0 words dropped | release_1_2 |
| Setup at SS, func and capture | clk_core 1.25 ns, clk_rx 1.6 ns, 38 and 48 ps uncertainty, 5% OCV | +98.5 ps, the worst of both clocks | release_1_2 |
| Setup at SS, shift | scan_clk 10 ns, 300 ps uncertainty | +906.0 ps | release_1_2 |
| Hold at SS and FF, every mode | 8 ps uncertainty | +4.8 ps at FF, +18.2 ps at SS | release_1_2 |
| Insertion delay from each clock pin | at most 350 ps per domain and mode, OCC included | 331.1 ps at most (capture clk_core) | release_1_2 |
| Skew | at most 80 ps per domain and mode | 49.6 ps at most by the own clock report (clk_core, scan_clk); 64.7 ps by the sign-off's measure, which counts the scan lock-up latch at its falling edge | release_1_2 |
| Clock-path slew | 45 ps, the layout's constraints | 44.2 ps at most at SS, 35.0 ps at FF, every tree pin | release_1_2 |
| SLVT share | at most 32% of cells | 4.9% (2,553 of 52,592 cells) | release_1_2 |
| Starting utilization | 52% | 51.9% at the floorplan; routed 57.3% without the spares, 57.6% with them, 94.5% with the decaps | release_1_2 |
| Core outline | 1:1 to 1.2:1, taller along the bus | 184.36 x 185.49 um (1.006), die 186.516 x 187.650 um | release_1_2 |
| Placed cells | about 50,000 | 52,592 routed (910 spare cells, 1,454 hold buffers), plus the taps and the fill (52,507 decaps) | release_1_2 |
| Signal layers | M1 to M7 | M1 to M7 | release_1_2 |
| Router DRC | none | 0 markers; the ECO's router left 0 as well | release_1_2 |
| Static IR drop | 3% per rail | 1.20% (8.4 mV), fed over the M8 pins | release_1_2 |
| Scan | 32 chains of at most 500 flops | 32 chains of 417 and 418 with the 70 spare flops, ordered on the clock tree, shifted through on the netlist | release_1_2 |
| OCC pulses | exactly the programmed pulses, none on the other domain, none under 45% of the period | met for every count on both OCCs at full rates, with zero delay and with the layout's delays at SS and FF | release_1_2 |
| Coverage | 90% of lines and branches | 99.88% of lines, 99.50% of branches | release_1_2 |
| Metal-only fix (release 1.2) | no cell added, removed, resized or moved; at most 14 nets rerouted (Specification, Changes after tape-out) | 0, 0, 0, 0; 14 nets, on M1 to M4 and V1 to V3 only | release_1_2 |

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
on the release 1.1 RTL. It closes with a line `N passed, N failed`. On a clean checkout of commit df6ba88 with an empty HOME it gave 6 passed, 0
failed, in 39 minutes while the release sign-off and DRC draws shared the machine's 15 cores (release 1.1's took 30).

The whole sign-off is `make signoff`, which rebuilds what it needs from a clean checkout. It runs the project's own checks
of release 1.1's final layout and `signoff run signoff/nisqually_ptd.toml`, then the same own checks of the release 1.2
layout with those of the ECO (its spare check's failing cases, the new test and its expected failure, the comparison of
the two syntheses and its failing case, and the equivalence proof of the ECO's netlist against the patched RTL) and
`signoff run signoff/nisqually_ptd_eco1.toml` (`make signoff SIGNOFF_ARGS=--release` for a release). The sign-off of the
patched sources (bench, coverage, mutants of the release 1.2 configuration), its own checks other than those named
above, and the DRC draws run in `make signoff` only, not in CI. From a clean checkout it took 56 minutes on run
release_1_0, 68 minutes on run release_1_1 and 136 minutes for both configurations on run release_1_2, the last two
on cores shared with other runs, so CI leaves it out.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which judges every level; only its SIGNOFF PASS signs the
block off. Synthesis, placement and routing, simulation and equivalence run on the team's tools, which `tools/README.rst` lists
with their versions and the steps they run. The rest uses open tools on the machine: OpenROAD (pictures), KLayout (the GDS
merge), Verilator (the bench, as sign-off runs it), Yosys with SBY and Z3 (the mutant proof), Python 3 and ImageMagick. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, and `rtl/sram_models/` with our behavioural models of the macros |
| `model/`, `tb/` | The reference model and the self-checking testbench; `tb/gate/` holds the netlist benches (scan shift, OCC pulses, reset from X) and `tb/cell_models/` models of the kit cells that the RTL instantiates |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, `capture.sdc`) and the layout's own set |
| `flow/` | Floorplan, macro and pin placement, power grid, scan, placement, clock tree, routing and ECO scripts |
| `tools/` | Everything that names the team's tools |
| `signoff/` | Sign-off configuration, the specification's locked limits and the pending list |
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
`LAYOUT_SET=eco1` to read the ECO's layout and write under `build/eco1/`. Each stage runs on 4 threads, so
make repeats a layout exactly. The integration notes list the views that the chip top takes.

## Open items

Releases 1.1 and 1.2 close every item of the sign-off; what follows is left to the chip top or is a known limit of the
kit, and holds for both releases unless it names one.

- Release 1.2 does not simulate the saturation of discarded_words by ignored writes, since the bench would have to
  preset the counter inside the design; the fix uses the counter's existing saturation. The bench runs at
  CORES_PER_LANE = 16 only.
- Release 1.2's mutant draw left one new survivor in lane 0's slot placement (``offset[14:12] + 3'd1``), shown equal to
  the RTL by a proof whose scripts are not kept in the repository (`runs/release_1_2.rst`).

- The timing models' clock-to-output arcs leave out the 5% OCV derate, which the hand-off SDCs carry and the top must
  apply, and the models keep no exception on an inner point (integration notes).
- Hold at FF has 4.8 ps to spare at sign-off, on top of the 8 ps hold uncertainty. A top that times the block flat may
  see a few picoseconds less.
- The SRAMs have typical views only, and no layout in the kit, so macro paths are estimates and the macros are black boxes
  in DRC and LVS. The decaps have no Liberty view, so the power leaves out their leakage.
- DRC does not cover the whole die. Each sign-off run draws 73 of its 361 windows. Ten further seeds on each of the
  release 1.0, 1.1 and 1.2 layouts all passed, and covered 234, 233 and 233 windows with the sign-off's own draw. Most
  windows that no draw reached lie under the SRAM macros; on release 1.2 four of them hold part of the fix's longest net,
  where the router's check and the sign-off's routing check stand in (`runs/drc_seeds.rst`, `runs/release_1_2.rst`).
- The sign-off gives 64.7 ps of clock skew where the own clock report gives 49.6 ps per domain and mode. The sign-off
  counts the scan lock-up latch at its falling, active edge and the OCC's window flops on the clk_core root (design
  review, Later cases). Both are under the 80 ps limit; the 60 ps aim is met by the own measure only.
- Capture insertion of clk_core is 331.1 ps, 1.1 ps over the aim of 330 ps and 18.9 ps under the 350 ps limit; lane 0's
  last-IP registers set it.
- 1,454 hold buffers remain, most at the port registers (495) and the SRAM inputs (419), which keep extra hold uncertainty
  in the flow, and 491 on scan links (record release_1_1).
- The return-stack rows sit west of the corridor rather than in the middle third, because the macro plan sets the core width.
- The output rule for dense trace (Interface specification, Output handshake) binds the image-walk block, and at
  CORES_PER_LANE = 12 one return-stack macro per lane would be idle.
- Three mutants survive within the bars: lane 0's continue_end[1] is equivalent (`make mutant-proof`), drop_count bit 26
  needs 2^26 dropped pops, and write_defer changes only an order that the specification leaves free (record bench).
- Structural repeats that remain: the chain assembly in `flow/scan_stitch.tcl` and `flow/scan_reorder.tcl`, the
  netlist benches' common instance and clock set-up in `tb/gate/`, and the reading of the LEFs in the ECO's routing and
  final steps, which repeats that of `flow/setup.tcl` because release 1.1's flow scripts stay as they were.
