# donkey-chk

donkey-chk is the retirement checker of one redundant core pair. The leading core retires its loads, branch outcomes and stores into SEC-DED protected SRAM queues. The checker serves load values and branch outcomes to the trailing core in program order, compares every trailing store with its leading copy, and releases matched stores to the L2 slice over a credit link. A mismatch or an uncorrectable queue error freezes release and raises `fault`.

It is one flat ASAP7 block at 1.0 GHz: about 47,000 cells and sixteen `fakeregfile_128x64` two-port macros (five load-value banks), laid out as a strip about five times as tall as it is wide between the two cores.

![layout by unit, with the pins by edge](runs/images/layout.png)

The design is not signed off. Release 1.0 is the design of commit 012869d; the commits after it change only documents and the placement gate of the landing checks. One `make signoff` from a clean checkout (run 012) meets setup and hold in both modes at every corner and passes DRC, LVS, routing, equivalence, gate simulation, crossings, IR and power, 25 checks in all, and fails two, data slew on the log record bus and clock-pin slew at TT, which `signoff/pending` lists with their causes; the project's own clock-slew check fails at SS too. The `--release` run of the same build (run 013) gives SIGNOFF FAIL with 26 checks passed, on the same two misses. The RTL, the bank count and the outline are frozen.

## Targets

Figures come from run 012, one `make signoff` from a clean checkout of commit 012869d, as measured by `signoff run` and the project's own checks on the final database. Figures that rest on the macros' typical-only timing view are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | setup slack +11.0 ps at SS, +123.3 at TT, +164.9 at FF (estimates) | 012 |
| Hold | SS and FF, 8 ps uncertainty | +8.8 ps at SS, +0.6 ps at FF (estimates) | 012 |
| Scan shift at 100 MHz | both modes timed | setup +386.5 ps at SS, hold as in the functional mode | 012 |
| Load latency | at most 6 cycles | 5 cycles in the bench; the bench's bound holds in gate simulation of the final netlist | 012 |
| Store latency | at most 4 cycles | 3 cycles in the bench; the bound holds in gate simulation of the final netlist | 012 |
| Throughput | 2 loads, 2 outcomes, 2 stores a cycle | 2.0, 2.0, 2.0 | 012 |
| Starting utilization | 52% | 51.87% at the freeze, 52.01% after the one RTL change; core 63.936 x 319.140 um, die 68.256 x 323.460 um | 012 |
| SLVT share | at most 32% of cells | 1.89% (1,084 of 57,247 cells) | 012 |
| Static IR drop | 3% per rail, 2 mW a macro | 1.46% (estimate) | 012 |
| Clock-pin slew | 60 ps at TT; the SDC's 60 ps at SS | 69.5 ps at TT on 10 pins; at SS 13 `clk` tree pins over, worst 98.9 ps at a macro tree driver, and 6 `hclk` pins, worst 64.4 ps (own check) | 012 |
| Data slew | 320 ps (Liberty and SDC) | 63 pins over at SS, worst 629.7 ps, on the log record bus | 012 |
| Port registers about the mean arrival | within 50 ps | 31.3 ps on `clk`, 6.2 ps on `hclk` | 012 |
| Macro clock lead | 50 ps ahead of the mean, within 30 ps | 24 to 48 ps after global routing | 012 |
| Bus plan | register count on each bus as planned | all 15 buses match | 012 |
| Cells | about 47,000 | 47,520 synthesized, 43,595 logic cells; 57,247 placed | 012 |
| Coverage | 90% of lines and branches | 99.6% and 98.8% | 012 |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95% | 012 |
| DRC, LVS | no class beyond a stock block; clean | 0 markers beyond a stock block; LVS passes | 012 |

## What is closed and open

Closed: the specification, interface, bus plan, integration notes and review table (cases 5 and 6 of the second review included); the protocol models; the RTL, frozen, with one change from a failing test (`INJECT` bit 31, run 010); the self-checking bench; constraints for both modes; the flow from synthesis to GDS with scan, the power grid, a balanced clock tree of the macro column's own, the register block fenced over the AHB-Lite pins, layer RC fitted to extraction (run 009), and a repair stage on the routed design that swaps threshold-voltage flavours without touching a wire (run 011); the hand-off folder with its view check; `make signoff`.

Open, each in `signoff/pending` with its figure and cause:

- Data slew: 63 pins over 320 ps at SS, all on the log record bus from the north band into the register block. The fence's group takes every cell that drives only its members, and that drew the bus's repeaters to the south edge, so each log flip-flop drives about 240 um of wire alone. The group should take only cells whose drivers lie in the fence too, or clock cells.
- Clock-pin slew at TT: 10 pins over 60 ps, worst 69.5 ps at a read-port register, not yet traced.
- Clock-tree slew at SS (own check): 13 `clk` pins over 60 ps, worst 98.9 ps at the input of a macro tree driver at the end of its 67 um wire from the root, and 6 `hclk` pins, worst 64.4 ps. The macro tree needs its repeaters on the long wires back, which costs lead.

Known weaknesses, not sign-off misses: the macros lead the registers by 50 ps, not the 80 ps first planned, because no point of the register tree near the column's middle is early enough without a wire that breaks the clock slew limit; the repair stage adds no cell, because routing the nets of new cells again on the loaded database did not converge (run 011); one control mutant (the acknowledge term of the configuration start) survives and cannot be told apart at the stated clocks (specification, section *Crossings*); the macro timing rests on a typical-only view, so every figure on a path through a macro is an estimate.

## Using it

You need the installed tools: `signoff` (the sign-off command, which judges what the project builds), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 and the ASAP7 platform in `$FLOW_HOME`. `rumur` (Debian) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` (run by `.ci/run`) | the test command: sign-off's lock, design, bench, mutant and coverage checks, the flow through global placement with its checks, early sign-off on the placed database, the floorplan targets and the tag check |
| `make synth`, `floorplan`, `gpl`, `resize`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow stages, each saving its database under `build/flow/` |
| `make views`, `make handoff`, `make check-views` | the abstract, netlists, SPEF, one Liberty model per corner and the assembly SDCs; the hand-off folder with the GDS, pin orders, bus plan and integration notes; the check of the views against each other |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off folder, then `signoff run` in full and the project's own checks (about two and a half hours on eight cores) |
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
