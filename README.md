# Nisqually-PTD

Nisqually-PTD is the processor-trace decode slice of a trace-probe ASIC. It takes the words of one 40 Gb/s trace port at
625 MHz, keeps the trace of up to 32 host cores apart, decodes each core's packets into branch records with two 4-byte-per-cycle
lanes, and sends 256-bit records east to the image-walk block, which answers with call and return marks served from per-core
return stacks. A 256-bit capture-write bus passes north to south through it in exactly two cycles. The block is hardened flat
in ASAP7 at 800 MHz on the slow corner (SS, 0.63 V, 100 C), with about 50,000 placed cells and 18 SRAM macros.

![Placed layout](runs/layout_place.png)

The picture is the placed design (run placement_second): return-stack macros along the north and south edges, the elastic
buffer on the west edge with the reassembly macros east of it, the output buffer on the east side, and the macro-free corridor
of the capture-write bus down the middle.

## Status

The design is **not signed off**. The RTL, the reference model, the testbench, the constraints and the flow through clock
trees, routing and fill are in place; no GDS is written yet and no whole sign-off run has been made. The figures below come
from the RTL at commit 01eee95 and the runs named in the last column (records in `runs/`). Timing figures after routing come
from the flow's own extraction and timer, not from the sign-off command, and every figure on a macro path rests on the
typical-only SRAM views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Port throughput, workload | 5.0 GB/s, no word dropped | 5.000 GB/s, 0 words dropped | bench |
| clk_core setup at SS, func and capture | 1.25 ns, 38 ps uncertainty, 5% OCV | +48.3 ps routed (+61.1 ps placed, ideal clocks) | clock_tree_first |
| clk_rx setup at SS, func and capture | 1.6 ns, 48 ps uncertainty | met (+691.6 ps placed, ideal clocks) | placement_third |
| Setup at SS, shift | scan_clk 10 ns, 300 ps uncertainty | +937 ps routed | clock_tree_first |
| Hold at SS and FF, every mode | 8 ps uncertainty | +21.2 ps at SS, +5.5 ps at FF, routed | clock_tree_first |
| Insertion delay from each clock pin | at most 350 ps per domain and mode | 317 ps at most (capture clk_core), routed | clock_tree_first |
| Skew | at most 80 ps per domain and mode | 52 ps at most (func clk_core, shift scan_clk), routed | clock_tree_first |
| SLVT share | at most 32% of cells | 3.1% routed | clock_tree_first |
| Starting utilization | 52% | 50.7% at the floorplan (56.4% routed) | placement_first |
| Core outline | 1:1 to 1.2:1, taller along the bus | 184.36 x 190.08 um (1.03) | placement_first |
| Placed cells | about 50,000 | 49,403 placed, 55,443 routed (tree and 4,845 hold buffers), plus 5,505 taps | clock_tree_first |
| Signal layers | M1 to M7 | M1 to M7, no global-route overflow | clock_tree_first |
| Router DRC | none | 25 markers on M4 where stacked macros abut | clock_tree_first |
| Static IR drop | 3% per rail | not run | |
| Scan | 32 chains of at most 500 flops | 32 chains of 415 and 416 (stitched, not yet simulated) | placement_first |

The starting utilization is 50.7% rather than 52% because the macro plan sets the core width at 184.36 um, and the height
takes the larger of 52% utilization and an aspect of 1.03. The clock trunk has the plan's double spacing but not its double
width, because ASAP7 allows no such width on M6 and M7 (record clock_tree_first).

## Test command

```
bash .ci/run
```

It runs `make ci`: the sign-off of the sources (lock, design.json, the bench in Verilator, mutants), the flow from synthesis
through placement with its own checks (timing in every mode, legal macros, connected supplies, the floorplan and scan check and
its failing case, and the early sign-off of the placed DEF), and the equivalence proof of the placed netlist against the RTL.
It closes with a line `N passed, N failed`, and took 9.5 minutes on a clean checkout of this machine (15 cores).

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which judges every level; only its SIGNOFF PASS signs the
block off. Synthesis, placement and routing, simulation and equivalence run on the team's tools, which `tools/README.rst` lists
with their versions and the steps they run. The rest uses open tools on the machine: OpenROAD (pictures), Verilator (the bench,
as sign-off runs it), Yosys, Python 3 and ImageMagick. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, and `rtl/sram_models/` with our behavioural models of the macros |
| `model/`, `tb/` | The reference model and the self-checking testbench; `tb/cell_models/` holds simulation models of the kit cells that the RTL instantiates |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, `capture.sdc`) and the layout's own set |
| `flow/` | Floorplan, macro and pin placement, power grid, scan and placement scripts |
| `tools/` | Everything that names the team's tools |
| `signoff/` | Sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | Specification, interface specification, design review |
| `runs/` | Run records and the table of runs |
| `scripts/` | The project's own checks and CI driver |

## Building

`make synth`, `make floorplan` and `make place` build the stages into `build/flow/`, each saving a database and a DEF.
`make timing` reports every mode, `make checks` holds macros and supplies, `make check-floorplan` the floorplan and scan
targets, `make equivalence` proves the placed netlist against the RTL, `make early` runs the early sign-off and `make picture`
draws the layout. `make cts`, `make route` and `make clock-report` build the clock trees and the routed layout into `build/flow_cts/` and report
insertion and skew per domain and mode. `make signoff` runs the whole sign-off, which needs the GDS that the flow does not
write yet.
