# donkey-chk

donkey-chk is the retirement checker of one redundant core pair. The leading core retires its loads, branch outcomes and stores into SEC-DED protected SRAM queues. The checker serves load values and branch outcomes to the trailing core in program order, compares every trailing store with its leading copy, and releases matched stores to the L2 slice over a credit link. A mismatch or an uncorrectable queue error freezes release and raises `fault`.

It is one flat ASAP7 block at 1.0 GHz: about 47,000 cells and sixteen `fakeregfile_128x64` two-port macros (five load-value banks), laid out as a strip about five times as tall as it is wide between the two cores.

![layout by unit, with the pins by edge](runs/images/layout.png)

The design is signed off. Run 021, one `make signoff` from a clean checkout of commit 0500781 (whose flow is that of 1934bdb), gives SIGNOFF PASS with 27 checks passed, and every one of the project's own checks passes. The `--release` run of the same build (run 022) gives SIGNOFF PASS with 28 checks passed and makes it release 1.2. The commits after 0500781 change only records and documents. The RTL, the bank count and the outline are frozen.

## Targets

Figures come from run 021, as measured by `signoff run` and the project's own checks on the final database. Figures that rest on the macros' typical-only timing view are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | setup slack +6.0 ps at SS, +145.9 at TT, +194.5 at FF (estimates) | 021 |
| Hold | SS and FF, 8 ps uncertainty | +8.6 ps at SS, +2.2 ps at FF (estimates) | 021 |
| Scan shift at 100 MHz | both modes timed | setup +586.7 ps at SS, hold as in the functional mode | 021 |
| Load latency | at most 6 cycles | 5 cycles in the bench; the bench's bound holds in gate simulation of the final netlist | 021 |
| Store latency | at most 4 cycles | 3 cycles in the bench; the bound holds in gate simulation of the final netlist | 021 |
| Throughput | 2 loads, 2 outcomes, 2 stores a cycle | 2.0, 2.0, 2.0 | 021 |
| Starting utilization | 52% | 51.87% at the freeze, 52.01% after the one RTL change; core 63.936 x 319.140 um, die 68.256 x 323.460 um | 021 |
| SLVT share | at most 32% of cells | 1.53% (877 of 57,388 cells) | 021 |
| Static IR drop | 3% per rail, 2 mW a macro | 1.46% (estimate) | 021 |
| Clock-pin slew | 60 ps at TT; the SDC's 60 ps at SS | 33.1 ps at TT, worst register; every tree pin at SS within 60 ps, worst 52.9 ps on `clk` and 56.4 ps on `hclk` (own check) | 021 |
| Data slew | 320 ps (Liberty and SDC) | no pin over; worst 291.1 ps at SS | 021 |
| Port registers about the mean arrival | within 50 ps | 32.9 ps on `clk`, 9.6 ps on `hclk` | 021 |
| Macro clock lead | 50 ps ahead of the mean, within 30 ps | every macro within 2.3 ps of the 50 ps aim at the clock stage | 021 |
| Bus plan | register count on each bus as planned | all 15 buses match | 021 |
| Cells | about 47,000 | 47,520 synthesized, 43,595 logic cells; 57,388 placed | 021 |
| Coverage | 90% of lines and branches | 99.6% and 98.8% | 021 |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95% | 021 |
| DRC, LVS | no class beyond a stock block; clean | 0 markers beyond a stock block; LVS passes | 021 |

## What is closed and open

Closed: the specification, interface, bus plan, integration notes and review table (cases 5 and 6 of the second review included); the protocol models; the RTL, frozen, with one change from a failing test (`INJECT` bit 31, run 010); the self-checking bench; constraints for both modes; the flow from synthesis to GDS with scan, the power grid, mirrored clock trees of the macro column's own on its two sides, the register block fenced over the AHB-Lite pins, layer RC fitted to extraction (run 009), and a repair stage on the routed design that swaps threshold-voltage flavours without touching a wire (run 011); data slew and clock-tree slew at every corner (run 021), with clock gates copied to the far side of the macro column, wide and long nets repaired to a margin of their own, and the clock nets that cross the column on the root nets' rule; the hand-off folder with its view check; `make signoff`.

Open: nothing in `signoff/pending`.

Known weaknesses, not sign-off misses:

- Setup at SS has 6.0 ps to spare and hold at FF 2.2 ps; extraction read setup 46 ps worse than global routing in run 021.
- The global-route estimate reads nets of many loads, and long nets across the column, up to 1.47 times low in slew. The flow covers this with a 40% margin on such nets, fitted on runs 015, 019 and 020, not with a better estimate.
- A clock or data wire that crosses the macro column has only M6 for it, where the buses take the tracks. The clock nets that cross now carry the root nets' rule; crossing data nets are met only by the margin.
- The repair stage adds no cell, because routing the nets of new cells again on the loaded database did not converge (run 011).
- One control mutant (the acknowledge term of the configuration start) survives and cannot be told apart at the stated clocks (specification, section *Crossings*).
- The macro timing rests on a typical-only view, so every figure on a path through a macro is an estimate.

## Using it

You need the installed tools: `signoff` (the sign-off command, which judges what the project builds), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 and the ASAP7 platform in `$FLOW_HOME`. `rumur` (Debian) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` (run by `.ci/run`) | the test command: sign-off's lock, design, bench, mutant and coverage checks, the flow through global placement with its checks, early sign-off on the placed database, the floorplan targets and the tag check |
| `make synth`, `floorplan`, `gpl`, `resize`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow stages, each saving its database under `build/flow/` |
| `make views`, `make handoff`, `make check-views` | the abstract, netlists, SPEF, one Liberty model per corner and the assembly SDCs; the hand-off folder with the GDS, pin orders, bus plan and integration notes; the check of the views against each other |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off folder, then `signoff run` in full and the project's own checks (about two hours on eight cores) |
| `make picture`, `make pin-table` | the layout picture above and the pin tables of the integration notes |
| `make model` | the Murphi models of the queue protocol and the pipeline (outside CI) |
| `tests/banks/run.sh` | the bench at four and six banks |

`build/` may be a link to a cache folder. A stage is redone when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and resets
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/bus_plan.rst`: every bus along the strip with its stations and cycles
- `doc/integration.rst`: the integration notes for the chip team, with the pin tables
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/`: the sign-off configuration, the specification's limits and the open items
