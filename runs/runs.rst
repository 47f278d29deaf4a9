====
Runs
====

One row for each run that decided something. Slacks are at SS for setup and at FF for hold, in ps, with 5% derates and the macro's 10% derate. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 001
     - synthesis at 4, 5 and 6 banks
     - -
     - -
     - -
     - -
     - -
     - 6,350 (cell area at 5 banks)
     - first synthesis and bank count
   * - 002
     - detailed placement, first power grid
     - -3.4
     - -3.4
     - -11.3
     - -
     - -
     - 7,057
     - trial placement
   * - 003
     - detailed placement, denser M5 and M6 straps
     - +13.0
     - 0
     - -9.8
     - -
     - -
     - 6,940
     - trial placement
   * - 004
     - detailed placement at commit 55468dc, from a clean checkout
     - +20.9
     - 0
     - -9.7
     - -
     - -
     - 6,958
     - landing run
   * - 005
     - clock tree, macros on BUFx12f of their own
     - +17.1
     - 0
     - +1.0
     - -
     - -
     - 7,519
     - clock tree
   * - 006
     - GDS and full sign-off, extracted parasitics
     - -21.5
     - -173.5
     - +4.0
     - 0
     - 0
     - 7,557
     - first routed design
   * - 007
     - GDS and full sign-off, before the repair stage on the routed design
     - -3.0
     - -6.6
     - +3.6
     - 0
     - 0
     - 7,545
     - second routed design
   * - 008
     - repair and a new route of the whole design, the flow's own extraction
     - -31.6
     - -247.5
     - +1.8
     - 0
     - -
     - 7,551
     - repair on the routed design
   * - 009
     - estimate against extraction on run 007's databases
     - -3.0
     - -6.6
     - -
     - -
     - -
     - -
     - RC correlation
   * - 010
     - bench on the RTL, with the review case and polling tests
     - -
     - -
     - -
     - -
     - -
     - -
     - bench cases, INJECT fix
   * - 011
     - repair stage on the routed design, fitted RC, macro tree, register fence
     - +6.5
     - 0
     - +2.0
     - 0
     - -
     - 7,800
     - macro clock tree, fence, swaps
   * - 012
     - make signoff from a clean checkout of 012869d, full sign-off and own checks
     - +11.0
     - 0
     - +0.6
     - 0
     - 0
     - 7,871
     - clean-checkout sign-off
   * - 013
     - signoff run --release on run 012's build
     - +11.0
     - 0
     - +0.6
     - 0
     - 0
     - 7,871
     - release 1.0
   * - 014
     - global routing from run 012's placement, fence membership and macro tree trials
     - +32.7
     - 0
     - +3.1
     - 0
     - -
     - 7,877
     - fence membership and mirrored macro trees
   * - 015
     - make signoff from a clean checkout of 8e4b19a, full sign-off and own checks
     - +12.0
     - 0
     - +2.0
     - 0
     - 0
     - 7,877
     - make signoff with the new fence and trees
   * - 016
     - make signoff from global routing with a fanout limit, clone of e243d4d moved to 6e74c72
     - +10.8
     - 0
     - +2.0
     - 0
     - 0
     - 7,898
     - fanout limit at global routing
   * - 017
     - signoff run --release on run 015's build
     - +12.0
     - 0
     - +2.0
     - 0
     - 0
     - 7,877
     - release 1.1
   * - 018
     - final database from run 015's placement with commit 8485305, own clock-slew check, no signoff run
     - +8.7
     - 0
     - +3.3
     - 0
     - 0 (router)
     - 7,871
     - gate copies and wide-net repair
   * - 019
     - make signoff from a clean checkout of 8485305, sign-off and four own checks
     - +8.7
     - 0
     - +3.3
     - 0
     - 0
     - 7,871
     - SIGNOFF PASS; clock slew at SS open
   * - 020
     - make signoff from a clean checkout of bd212e0, full sign-off and own checks
     - +13.1
     - 0
     - +2.5
     - 0
     - 0
     - 7,874
     - data slew on long nets, one clock crossing
   * - 021
     - make signoff from a clean checkout of 0500781, full sign-off and own checks
     - +6.0
     - 0
     - +2.2
     - 0
     - 0
     - 7,882
     - SIGNOFF PASS
   * - 022
     - signoff run --release on run 021's build
     - +6.0
     - 0
     - +2.2
     - 0
     - 0
     - 7,882
     - release 1.2
   * - 023
     - global routing, with the spare cells
     - +28.7
     - 0
     - +3.3
     - 0
     - -
     - 7,969
     - spare cells, judged at global routing
   * - 024
     - sign-off, clean checkout, spare cells
     - +25.2
     - 0
     - +3.9
     - 0
     - 0
     - 7,969
     - SIGNOFF PASS; own clock-slew check missed on one net (64.2 ps at SS)
   * - 025
     - trial metal-only ECO on run 024's routed database
     - +25.2
     - 0
     - +3.9
     - -
     - 0
     - 7,969
     - SIGNOFF PASS with the base layers frozen; 15 nets rerouted
   * - 026
     - sign-off, clean checkout, sized clock repeaters
     - +25.2
     - 0
     - +5.5
     - 0
     - 0
     - 7,977
     - SIGNOFF PASS, every own check passing
   * - 027
     - signoff run --release on run 026's build
     - +25.2
     - 0
     - +5.5
     - 0
     - 0
     - 7,977
     - release 1.3
   * - 028
     - trial metal-only ECO on release 1.3's routed database
     - +25.2
     - 0
     - +5.5
     - -
     - 0
     - 7,977
     - SIGNOFF PASS with the base layers frozen; 15 nets rerouted
   * - 029
     - global routing at 952 ps, the flow of release 1.3
     - +6.4
     - 0
     - +5.1
     - 0
     - -
     - 8,002
     - the SCB release loop spread over 440 um of wire; repair at placement stopped at -87.1 ps
   * - 030
     - final database at 952 ps, release loop fenced
     - +25.1
     - 0
     - +5.3
     - 0
     - 0
     - 8,003
     - two slew misses at SS on a delay cell's 52 um net; not signed off
   * - 031
     - sign-off of both grades, clean checkout
     - +56.2 (+10.4 at 952 ps)
     - 0
     - +2.2
     - 0
     - 0
     - 8,002
     - SIGNOFF PASS at 1.0 GHz, every own check passing; the grade failed power and IR drop on its workload's period
   * - 032
     - the grade's sign-off on run 031's build
     - +10.4
     - 0
     - +2.2
     - 0
     - 0
     - 8,002
     - SIGNOFF PASS at 1.05 GHz
   * - 033
     - signoff run --release of both grades on run 031's build
     - +56.2 (+10.4 at 952 ps)
     - 0
     - +2.2
     - 0
     - 0
     - 8,002
     - release 1.4
   * - 034
     - swap stage to GDS and sign-off of both grades, on run 031's routed design
     - +56.2 (+25.1 at 952 ps)
     - 0
     - +5.0
     - 0
     - 0
     - 8,002
     - the swap stage held to its margins: 27 swaps, SIGNOFF PASS at both grades
   * - 035
     - sign-off of both grades, clean checkout
     - +56.2 (+25.1 at 952 ps)
     - 0
     - +5.0
     - 0
     - 0
     - 8,002
     - SIGNOFF PASS at 1.0 GHz and at 1.05 GHz, every own check passing
   * - 036
     - signoff run --release of both grades on run 035's build
     - +56.2 (+25.1 at 952 ps)
     - 0
     - +5.0
     - 0
     - 0
     - 8,002
     - release 1.5
   * - 037
     - global route at 952 ps, then stopped; the handshake change resynthesized
     - -27.3 at 952 ps (estimate)
     - -140.1
     - +6.0
     - 0
     - -
     - 8,173
     - resynthesis moved the whole flat netlist (52.14% starting utilization) and the SCB release loop by 77 ps at global routing
   * - 038
     - sign-off of both grades, clean checkout, the handshake change on the freeze netlist
     - +43.4 (-4.6 at 952 ps)
     - 0 (-4.6 at 952 ps)
     - +5.1
     - 0
     - 0
     - 8,018
     - SIGNOFF FAIL at both grades: one pin 4% over its capacitance limit, and the claim count 4.6 ps short at 952 ps; own clock slew 63.1 ps at one clock gate
   * - 039
     - swap stage, GDS and sign-off of both grades, clean checkout, the claim count fenced
     - +73.5 (+25.5 at 952 ps)
     - 0
     - -2.7
     - 0
     - 0
     - 8,006
     - the fence mends setup at 952 ps; SIGNOFF FAIL at 1.0 GHz on hold at FF alone, 2.7 ps at one input of the leading core's load data
   * - 040
     - sign-off of both grades, clean checkout, hold repaired after the delay cells' net repair
     - +73.4 (+25.4 at 952 ps)
     - 0
     - +5.0
     - 0
     - 0
     - 8,003
     - every sign-off item passes at both grades but the stale pending rows; own clock slew 60.1 ps at one leaf buffer's input, 0.1 ps over
   * - 041
     - global route from run 040's placement, then stopped in detailed routing; branch repeaters as LVT BUFx24
     - +41.7 at 952 ps (estimate)
     - 0
     - +5.8
     - 0
     - -
     - 8,008
     - the latest port register moved from 38.8 to 47.4 ps after the mean, next to the grade's 47.6 ps limit
   * - 042
     - global route from run 040's placement; branch repeaters as SLVT BUFx24
     - +47.1 at 952 ps (estimate)
     - 0
     - -0.1
     - 0
     - -
     - 8,003
     - port register spread 44.1 ps and hold at FF -0.1 ps; the sizing was taken out and the flow is run 040's
   * - 043
     - signoff run --release of both grades on run 040's build
     - +73.4 (+25.4 at 952 ps)
     - 0
     - +5.0
     - 0
     - 0
     - 8,003
     - SIGNOFF PASS at both grades with the lock and the record; run 040's own clock-slew miss stands
   * - 044
     - sign-off of both grades, clean checkout, clock repeaters moved to the centre of their loads
     - +72.8 (+25.4 at 952 ps)
     - 0
     - +5.6
     - 0
     - 0
     - 7,995
     - SIGNOFF PASS at both grades and every own check passing; worst clock-tree pin 51.1 ps at SS, port registers within 36.1 ps of the mean
   * - 045
     - clean checkout beside run 044, one more hold pass after the last incremental route; stopped in the grade's sign-off
     - +25.5 at 952 ps (swap stage)
     - 0
     - +5.0
     - 0
     - 0
     - 7,995
     - hold at global routing +10.0 ps but setup there 15 ps worse than run 044; not taken into the flow
   * - 046
     - signoff run --release of both grades on run 044's build
     - +72.8 (+25.4 at 952 ps)
     - 0
     - +5.6
     - 0
     - 0
     - 7,995
     - SIGNOFF PASS at both grades with the lock and the record
