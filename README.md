# Nisqually-PTD

Nisqually-PTD is the processor-trace decode slice of a trace-probe ASIC. It takes the words of one 40 Gb/s trace port at
625 MHz, keeps the trace of up to 32 host cores apart, decodes each core's packets into branch records with two 4-byte-per-cycle
lanes, and sends 256-bit records east to the image-walk block, which answers with call and return marks served from per-core
return stacks. A 256-bit capture-write bus passes north to south through it in exactly two cycles. The block is hardened flat
in ASAP7 at 800 MHz on the slow corner (SS, 0.63 V, 100 C), with about 50,000 placed cells and 18 SRAM macros.

![Routed layout](runs/layout_route.png)

The picture is the routed design (run first_signoff, fill and taps left out): return-stack macros along the north and south
edges, the elastic buffer on the west edge with the reassembly macros east of it, the output buffer on the east side, and the
corridor of the capture-write bus down the middle, full of its repeaters.

## Status

The design is **signed off**: `make signoff` on a clean checkout gives SIGNOFF PASS (29 checks passed, none open) in func,
shift and capture, and every own check of the final layout passes (run first_signoff). The RTL is frozen at commit 01eee95,
with the outline of 186.516 x 187.650 um that 52% utilization gives. A later RTL change needs a reason from a report, a
review or a failing test. The figures below come from that run (records in `runs/`). Every figure on a macro path rests on
the typical-only SRAM views, with the 10% derate that the constraints give them, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Port throughput, workload | 5.0 GB/s, no word dropped | 5.000 GB/s, 0 words dropped | first_signoff |
| Setup at SS, func and capture | clk_core 1.25 ns, clk_rx 1.6 ns, 38 and 48 ps uncertainty, 5% OCV | +100.6 ps, the worst of both clocks | first_signoff |
| Setup at SS, shift | scan_clk 10 ns, 300 ps uncertainty | +895.5 ps | first_signoff |
| Hold at SS and FF, every mode | 8 ps uncertainty | +4.3 ps at FF, +18.2 ps at SS | first_signoff |
| Insertion delay from each clock pin | at most 350 ps per domain and mode, OCC included | 341.2 ps at most (capture clk_core) | first_signoff |
| Skew | at most 80 ps per domain and mode | 49.4 ps at most (clk_core in func and capture, scan_clk in shift) | first_signoff |
| SLVT share | at most 32% of cells | 5.1% (2,847 of 55,495 cells) | first_signoff |
| Starting utilization | 52% | 51.9% at the floorplan (58% routed) | first_signoff |
| Core outline | 1:1 to 1.2:1, taller along the bus | 184.36 x 185.49 um (1.006), die 186.516 x 187.650 um | first_signoff |
| Placed cells | about 50,000 | 49,496 after placement, 55,495 routed (957 clock buffers, 5,025 hold buffers), plus 5,411 taps | first_signoff |
| Signal layers | M1 to M7 | M1 to M7 | first_signoff |
| Router DRC | none | 0 markers | first_signoff |
| Static IR drop | 3% per rail | 1.20% (8.4 mV), fed over the M8 pins | first_signoff |
| Scan | 32 chains of at most 500 flops | 32 chains of 415 and 416, shifted through on the netlist | first_signoff |
| OCC pulses | exactly the programmed pulses, none on the other domain, none under 45% of the period | met for every count on both OCCs, at full rates (zero delay) | first_signoff |
| Coverage | 90% of lines and branches | 99.75% of lines, 99.25% of branches | first_signoff |

The clock trunk has the plan's double spacing but not its double width, because ASAP7 allows no such width on M6 and M7
(record clock_tree_first). The netlist simulations run with zero delay, so they show the logic of the OCCs and the chains, and
the sign-off's timing covers their delays.

## Test command

```
bash .ci/run
```

It runs `make ci`: the sign-off of the sources (lock, design.json, the bench in Verilator, coverage, mutants), the flow from
synthesis through placement with its own checks (timing in every mode, legal macros, connected supplies, the floorplan, scan
and cell check and its failing cases, and the early sign-off of the placed DEF), the equivalence proof of the placed netlist
against the RTL, and the clock trees, routing, ECO and GDS with the checks of the final layout (floorplan, scan and cell
targets, insertion and skew, the chain trace, the netlist simulations, and the LEF and timing models for the chip top, each
also shown failing on a broken input). It closes with a line `N passed, N failed`, and took about 18 minutes on a clean
checkout of this machine (15 cores).

The whole sign-off is `make signoff`, which rebuilds what it needs from a clean checkout, runs the project's own checks of the
final layout and then `signoff run signoff/nisqually_ptd.toml`. It takes about 45 minutes on 8 cores, so CI leaves it
out.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which judges every level; only its SIGNOFF PASS signs the
block off. Synthesis, placement and routing, simulation and equivalence run on the team's tools, which `tools/README.rst` lists
with their versions and the steps they run. The rest uses open tools on the machine: OpenROAD (pictures), KLayout (the GDS
merge), Verilator (the bench, as sign-off runs it), Yosys, Python 3 and ImageMagick. The ASAP7 platform is read from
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
`make gds` merges the GDS. `make check-final`, `make clock-report` and `make netlist-sims-test` check the final layout,
`make handoff` writes the abstract LEF, a timing model per mode and corner and the pin order for the chip top, and checks
their pins, and `make picture` draws the layout. Each stage runs on 4 threads, so
make repeats a layout exactly. The integration notes list the views that the chip top takes.

## Open items

- The timing models keep no exception that names a point inside the block or an end point, so they may be tighter than
  the block, and no check compares them with the block's own timing yet.
- Hold at FF has 4.3 ps to spare at sign-off. A top that times the block flat may see a few picoseconds less.
- The SRAMs have typical views only, and no layout in the kit, so macro paths are estimates and the macros are black boxes
  in DRC and LVS. DRC runs on 73 of the die's 361 windows, as the sign-off draws them.
- The netlist simulations are zero delay. The bench's occ run checks the clk_core pulses at the ports and leaves the clk_rx
  count to the OCC netlist simulation, since after test mode only a reset gives a defined state.
- The clock trunk has double spacing but minimum width (ASAP7 has no double-width M6 or M7 wire), and the return-stack rows
  sit west of the corridor rather than in the middle third, because the macro plan sets the core width.
- The output rule for dense trace (Interface specification, Output handshake) binds the image-walk block, and at
  CORES_PER_LANE = 12 one return-stack macro per lane would be idle.
- Three mutants survive within the bars (run record bench).
