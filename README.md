# donkey-chk

donkey-chk is the retirement checker of one redundant core pair. The leading core retires its loads, branch outcomes and stores into SEC-DED protected SRAM queues. The checker serves load values and branch outcomes to the trailing core in program order, compares every trailing store with its leading copy, and releases matched stores to the L2 slice over a credit link. A mismatch or an uncorrectable queue error freezes release and raises `fault`.

It is one flat ASAP7 block at 1.0 GHz, with a 1.05 GHz speed grade from the same layout: about 47,000 cells and sixteen `fakeregfile_128x64` two-port macros (five load-value banks), laid out as a strip about five times as tall as it is wide between the two cores.

![layout by unit, with the pins by edge](runs/images/layout.png)

The signed-off release is 1.6, at 1.0 GHz and in its 1.05 GHz speed grade, from one layout that is built at 952 ps: run 044, one `make signoff` from a clean checkout of commit 689a82a, gives SIGNOFF PASS with the block's configuration and with the grade's, every one of the project's own checks passes, and the `--release` runs of both configurations on that build (run 046, commit 94467b1) give SIGNOFF PASS with the lock and the record checked. The figures below come from those runs.

Release 1.6 resets the `clk` side of the configuration and status handshakes with `hresetn` alone, so that both keep running while `rst_n` is low: a configuration written during `rst_n` is the one that the block takes after it, status reads during a long `rst_n` show the reset state, and an arming written during `rst_n` reaches the first entry after it. The change is made as a netlist edit on the freeze netlist, because a resynthesis remapped the whole flat netlist and cost the SCB release loop 77 ps (run 037). The layout keeps release 1.5's outline, pin orders, macro placement and spare clusters. Its flow differs from 1.5's in five steps: the head window's claim count is fenced with the SCB release loop, hold is repaired once more after the delay cells' net repair at global routing, routed repair keeps a 10% capacitance margin, a buffer that drives a clock gate over more than 30 um is a BUFx24, and a clock repeater that drives more than two buffers is moved to their centre. Release 1.6 also sets the planned cell count of the limits to the requirements' 47,000, pins the latency at each short lead in the bench, and states in the target table and the specification where the latency bounds are missed.

## Releases

| Release | Commit | Runs | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | 012869d | 012, 013 | SIGNOFF FAIL: data slew on long nets, clock-pin slew at TT, own clock-tree slew | the first full layout from a clean checkout |
| 1.1 | 8e4b19a | 015, 017 | SIGNOFF FAIL: data slew on one select net, own clock-tree slew | fence membership, mirrored macro clock trees, BUFx24 tree roots |
| 1.2 | cc43501 | 021, 022 | SIGNOFF PASS, every own check passing | gate copies across the column, wide and long nets repaired to a margin, crossing clock nets on the root rule |
| 1.3 | 203c524 | 026, 027 | SIGNOFF PASS, every own check passing | 30 spare clusters in the base layers, the swap stage repairing to 25 ps of setup, clock-wire repeaters of BUFx12f, and a trial metal-only ECO (not released) |
| 1.4 | 143da1e (layout), 16e165f (grade configuration) | 031, 032, 033 | SIGNOFF PASS at 1.0 GHz and at 1.05 GHz, every own check passing | the 1.05 GHz grade from the same layout, built at 952 ps; the SCB release loop's registers fenced together, near-critical paths swapped to SLVT, delay cells' long nets repaired to the wide margin |
| 1.5 | 68c8c42 | 035, 036 | SIGNOFF PASS at 1.0 GHz and at 1.05 GHz, every own check passing | the swap stage on the routed design held to its margins (27 swaps, hold at FF from +2.2 to +5.0 ps); the error log's meeting cases in the bench |
| 1.6 | 689a82a (layout), 94467b1 (record) | 037 to 046 | SIGNOFF PASS at 1.0 GHz and at 1.05 GHz, every own check passing (run 044, with the release runs 046); runs 038 to 040 missed one pin's capacitance, setup at 952 ps, hold at FF and the own clock slew in turn | the handshakes across `rst_n` repaired as a netlist edit on the freeze netlist; clock repeaters moved to their loads' centre; the latency at each short lead in the bench; the planned cell count of 47,000 in the limits |

## Targets

The table gives release 1.6, the signed-off release: figures come from run 044, as measured by `signoff run` and the project's own checks on the final database, with release 1.5's (run 035) in parentheses. The latency figures at short leads come from the bench's `lead` run on release 1.6's RTL. Figures that rest on the macros' typical-only timing view are estimates.

| Target | Specification | 1.0 GHz | 1.05 GHz | Run |
|---|---|---|---|---|
| Main clock | 1.0 GHz, or 1.05 GHz in the grade, at SS with 5% OCV and 30 ps uncertainty | setup slack +72.8 ps at SS, +240.1 at TT, +279.2 at FF (+56.2, +220.8, +273.4) | +25.4 ps at SS, +192.1 at TT, +231.2 at FF (+25.1, +172.8, +225.4) | 044 |
| Hold | SS and FF, 8 ps uncertainty | +14.1 ps at SS, +11.3 at TT, +5.6 at FF (+18.9, +12.7, +5.0) | as at 1.0 GHz | 044 |
| Scan shift at 100 MHz | both modes timed | setup +542.1 ps at SS (+560.5), hold as in the functional mode | +494.1 ps at SS (+512.5) | 044 |
| Load latency | at most 6 cycles | 5 cycles in the bench; the bench's bound holds in gate simulation of the final netlist (5). Missed at short leads: 7 cycles at a load lead of 0 (the bench's `lead` run) | as at 1.0 GHz | 044 |
| Store latency | at most 4 cycles | 3 cycles in the bench; the bound holds in gate simulation of the final netlist (3). Missed at short leads: 8, 7, 6 and 5 cycles at store leads of 0, 1, 2 and 3 (the bench's `lead` run) | as at 1.0 GHz | 044 |
| Throughput | 2 loads, 2 outcomes, 2 stores a cycle | 2.0, 2.0, 2.0 (2.0, 2.0, 2.0) | as at 1.0 GHz | 044 |
| Starting utilization | 52% | 52.01% (synthesized, spares not counted; 52.01%); final 61.86% with the spares and taps (61.90%); core 63.936 x 319.140 um, die 68.256 x 323.460 um | one layout | 044 |
| SLVT share | at most 32% of cells | 3.09%, 1,790 of 57,945 cells (6.05%, 3,509) | one layout | 044 |
| Power at TT, workload activity | none stated | 161.3 mW (161.2) | 167.7 mW (167.5) | 044 |
| Static IR drop | 3% per rail, 2 mW a macro | 1.46% (estimate; 1.46%) | 1.51% (estimate; 1.51%) | 044 |
| Clock-pin slew | 60 ps at TT; the SDC's 60 ps at SS | 31.1 ps at TT, worst register (30.1); every tree pin at SS within 60 ps, worst 51.1 ps on `clk` and 55.7 ps on `hclk` (51.6, 54.1; own check, for each grade) | as at 1.0 GHz | 044 |
| Data slew | 320 ps (Liberty and SDC) | no pin over; worst 300.9 ps at SS (298.1) | as at 1.0 GHz | 044 |
| Capacitance | Liberty limits | no pin over; worst 21.10 fF against 23.04 fF | as at 1.0 GHz | 044 |
| Port registers about the mean arrival | within 5% of the period: 50 ps, 47.6 ps in the grade | 36.1 ps on `clk` (36.5) | 36.1 ps, within 47.6 (36.5) | 044 |
| Macro clock lead | 50 ps ahead of the mean, within 30 ps | every macro within 2.5 ps of the 50 ps aim at the clock stage (4.0) | one layout | 044 |
| Bus plan | register count on each bus as planned | all 15 buses match | one layout | 044 |
| Cells | about 47,000 | 47,526 synthesized, 43,601 logic cells (47,520, 43,595); 57,945 placed (57,972), of which 450 spares in 30 clusters, untouched | one layout | 044 |
| Coverage | 90% of lines and branches | 99.6% and 98.8% (99.6%, 98.8%) | as at 1.0 GHz | 044 |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95% (100%, 95%) | as at 1.0 GHz | 044 |
| DRC, LVS | no class beyond a stock block; clean | 0 markers beyond a stock block; LVS passes | as at 1.0 GHz | 044 |

The correlation of the global-route estimate with sign-off's extraction, measured net by net on the worst 50 setup paths at SS of the final database (`make net-correlation`), reads the estimate 33.5 ps high on average in release 1.3 (standard deviation 10.3 ps, -4.2 to +46.2 ps), against 30.1 ps in release 1.2. Nets of 20 loads or more and nets over 100 um carry 63 to 92% of the gap, and nets that cross the macro column almost none. The cause is in the routed wires, not in the layer values: sign-off's extraction lumps the coupling of a long straight run at its far end, and a routed tree to many loads has about 2.5 times the vias of its guide. A refit of the layer RC on release 1.2 moved the gap by 4 ps, so the estimate and its margins (50 ps of setup, 40% of slew) stay as they are. The figure of +49.4 ps that release 1.2's global routing printed was read from stale delays; read afresh it is +33.9 ps.

## What is closed and open

Closed: the specification, interface, bus plan, integration notes and review table (the speed-grade review, cases R36 to R40, and the corrections of the documents to the RTL, cases R33 to R35, included); the protocol models; the RTL, frozen, with two changes from failing tests (`INJECT` bit 31, run 010, and the `clk` side of the configuration and status handshakes, which only `hresetn` resets, release 1.6), the second made on the freeze netlist by a netlist edit (`eco/rst_crossing.py`) that sign-off proves equal to the RTL; the self-checking bench, with the error log's meeting cases of release 1.5, the configuration, status and arming cases across `rst_n` and the latency at each short lead of release 1.6, and the `ready_reset` test of each ready's fall after `rst_n`; constraints for both modes, with the `clk` period passed by each sign-off configuration; the flow from synthesis to GDS with scan, the power grid, mirrored clock trees of the macro column's own, the register block fenced over the AHB-Lite pins, the SCB release loop's registers fenced together, layer RC fitted to extraction (run 009), spare cells placed as fixed clusters and held by the placement check and the spare check, hold repaired once more after the delay cells' net repair at global routing, a 10% capacitance margin there, BUFx24 drivers for clock gates' inputs on nets over 30 um, clock repeaters moved to the centre of their loads, and a repair stage on the routed design that swaps threshold-voltage flavours without touching a wire, up to its margins; the data slew and clock-tree slew checks at every corner; the hand-off folder with the assembly constraints and port timing table of each grade and its view check; `make signoff` with both grades on one build; the trial metal-only ECO of release 1.3 (`make eco-trial`, `eco/trial.rst`), which runs at that release's commit 203c524.

Open: no sign-off item, and `tb/pending` is empty. The latency bounds are still missed at short leads, as the target table shows, and the weaknesses below stay.

Known weaknesses, not sign-off misses:

- Both latency targets are missed at short leads without contention: a trailing load takes 7 cycles at a load lead of 0 (target 6), and a trailing store 8, 7, 6 and 5 cycles at store leads of 0 to 3 (target 4). The leading copy is read only from the macros and is not forwarded (specification, sections *Trailing load, bound 6 cycles* and *Trailing store, bound 4 cycles*).
- A resynthesis of any RTL change maps the whole flat netlist afresh. Release 1.6's handshake change, synthesized so, gave 26.4 um2 more cells and an SCB release loop 77 ps worse at global routing (run 037), so it was made as a netlist edit on the freeze netlist instead. Such an edit is written by hand and rests on sign-off's equivalence proofs and the bench in gate simulation.
- An arming write made in the last 24 `clk` cycles before `rst_n` falls is either cancelled or applied once to the first entry after the reset, as the interface allows. The bench's `reset_inject` case saw both outcomes for writes 1 to 8 cycles before the fall, and checks only that such an injection is never applied twice.
- The grade's setup at SS is +25.4 ps in release 1.6 (run 044), on the SCB release loop, which is still the block's worst path at 952 ps. The swap stage stops at its 25 ps margin, so the loop has no more to spare than that.
- In the timing-model sessions, with an ideal driver at the pins, the east-edge inputs keep only 2.8 ps of hold at FF (integration notes, section *Port timing*).
- The global-route estimate reads about 33 ps of setup too well, mostly on nets of many loads and long straight runs; the flow covers it with margins, not with a better estimate.
- A clock or data wire that crosses the macro column has only M6 for it. The clock nets that cross carry the root nets' rule; crossing data nets are met only by the margin.
- The repair stage on the routed design still adds no cell. The trial ECO shows how nets can be routed on the routed database with the other wires held, but the flow does not use it.
- The trial ECO's router does not check corner and end-of-line rules against the held wires, so the trial checks them itself and chooses again where they fail. Its scan shift simulation and the own layout checks were not run on the trial's netlist.
- The `ready_reset` test runs on the RTL only, with zero delays and at the default parameters. A fall of `rst_n` inside the first synchronizer stage's setup and hold window can add a cycle, which the interface states but no test shows.
- The bench's `waiting_record` case (review case R33) finds the waiting fault 60 cycles or more after the first record reached the readable log, so it does not show where the unit is armed again, at most 16 `clk` cycles after the copy, and its `STATUS[0]` test decides on one record only. `band_meeting` (review case R34) meets a store mismatch with a load address mismatch only. Where the load fault comes first (at d-1 and d), no port shows the store fault's cycle, so the bench takes it from a run of the store fault alone with the same timing.
- One control mutant (the acknowledge term of the configuration start) survives and cannot be told apart at the stated clocks (specification, section *Crossings*).
- The macro timing rests on a typical-only view, so every figure on a path through a macro is an estimate.

## Using it

You need the installed tools: `signoff` (the sign-off command, which judges what the project builds), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 and the ASAP7 platform in `$FLOW_HOME`. `rumur` (Debian) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` (run by `.ci/run`) | the test command: sign-off's lock, design, bench, mutant and coverage checks, the flow through global placement with its checks, early sign-off of both grades on the placed database, the floorplan targets, the tag check, the readies after `rst_n` falls and the error log's meeting cases |
| `make synth`, `floorplan`, `gpl`, `resize`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow stages, each saving its database under `build/flow/` |
| `make views`, `make handoff`, `make check-views` | the abstract, netlists, SPEF, one Liberty model per corner and the assembly SDCs of both grades; the hand-off folder with the GDS, pin orders, bus plan and integration notes; the check of the views against each other |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off folder, then `signoff run` in full with the block's configuration (`signoff/donkey_chk.toml`, 1.0 GHz) and the grade's (`signoff/donkey_chk_1050.toml`, 1.05 GHz) on that one build, and the project's own checks |
| `make picture`, `make pin-table`, `make port-table`, `make spare-table` | the layout picture above, and the pin, port timing (one for each grade) and spare cluster tables of the integration notes |
| `make ready-reset`, `make ready-reset-fails` | the readies and output valids after `rst_n` falls, at 13 phases of the `clk` cycle, and three bad inputs on which that test must fail |
| `make log-meeting`, `make log-meeting-fails` | the bench's `waiting_record` and `band_meeting` cases on the RTL, and five bad inputs on which they must fail: two copies of the log unit and three bench inputs |
| `make spare-check` | the check of every spare cell on the final database against its plan (also run by `make signoff`) |
| `make eco-trial`, `make eco-trial-signoff` | the trial metal-only ECO on the routed release (`build/eco_trial/`) and its sign-off with `signoff/donkey_chk_eco.toml`, outside `make signoff`; it runs at release 1.3's commit 203c524, whose record it is, and was not run on later releases |
| `make net-correlation` | the global-route estimate against sign-off's extraction, net by net on the worst 50 setup paths at SS |
| `make model` | the Murphi models of the queue protocol and the pipeline (outside CI) |
| `tests/banks/run.sh` | the bench at four and six banks |

`build/` may be a link to a cache folder. A stage is redone when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and resets
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/bus_plan.rst`: every bus along the strip with its stations and cycles
- `doc/integration.rst`: the integration notes for the chip team, with the pin, port timing and spare cluster tables
- `eco/trial.rst`: the trial metal-only ECO, how to run it and what it found
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/`: the sign-off configuration, the specification's limits and the open items
