=====================================================================
Run 030: the SCB release loop fenced, and paths swapped to SLVT
=====================================================================

``make grt`` and then ``make final``, ``CPUS=0-7``, ran in a clone of run 029's flow with two changes. The cells of every path within 40 ps of the setup margin take their fastest flavour after repair at placement and after the tree (``swap_paths_to_fastest``, commit 5f24db8). The 45 registers of the SCB release loop are fenced together in a 15.1 x 4.3 um box of the east channel beside LVQ bank 1, between the trailing queue below and the head window above (commit 7b0700c). The heads of both queues, the counts, the credit count, the head sequence number, the link and freeze flags and the copy flags are in the box. The release logic between them was left free and gathered round it::

    fence_cells: scb_loop holds 45 cells, 16.4 um2 in 65.3 um2 (25%)
    swap_paths_to_fastest: 502 paths under 60 ps at ss, 2044 drivers on them, 1953 swapped, SLVT 5.5%
    resized: setup at ss 36.7 ps (tns 0.0), hold at ff -14.4 ps (tns -1158.2), 52947 cells, 7336 um2, slvt 5.5%
    cts: setup at ss 3.0 ps (tns 0.0), hold at ff -3.1 ps (tns -37.8), 57556 cells, 7948 um2, slvt 5.7%
    grt: setup at ss 50.2 ps (tns 0.0), hold at ff 5.9 ps (tns 0.0), 57972 cells, 8003 um2, slvt 6.0%
    extracted: setup at ss 11.6 ps (tns 0.0), hold at ff 2.2 ps (tns 0.0), 57972 cells, 8003 um2, slvt 6.0%
    eco: routed design: setup 11.6 ps, hold 18.9 ps at SS and 2.2 ps at FF, 2 slew violations
    repaired: setup at ss 25.1 ps (tns 0.0), hold at ff 5.3 ps (tns 0.0), 57972 cells, 8003 um2, slvt 6.1%

Global routing met its 50 ps margin with no overflow, so the layout was routed. Detailed routing took 47 minutes and ended with no violation. Setup and hold at 952 ps then met the swap stage's margins of 25 and 5 ps, as release 1.3 did at 1000 ps. The first attempt to swap paths at global routing too stopped repair with ``[ERROR EST-0104] inconsistent parasitics state``, so that stage keeps repair's own swaps (commit 86b4d2a).

The routed design still had two slew misses at SS, on one net. Hold repair had put a delay cell (``hold17975``, HB4xp67) at the ``lead_ld_size[2]`` pin, and it drove 52 um of wire north to the input buffer of ``u_retire.ld_size_q[2]``::

    input1392/A                           320.00  326.10   -6.10 (VIOLATED)
    hold17975/Y                           320.00  325.25   -5.25 (VIOLATED)

The swap stage cannot mend it, because the delay cells have no faster flavour that the flow may use. Global routing now repairs every net of a delay cell over 30 um against the 40% margin of the wide nets (commit 143da1e). That change needs a new global route, so this run was not signed off and the fix went into the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 at 1000 ps (run 026)
     - Run 029 at 952 ps
     - Run 030 at 952 ps
   * - Placement, after repair (ps)
     - +20.8
     - -87.1
     - +36.7
   * - Global routing, setup / hold (ps)
     - +50.0 / +0.7
     - +6.4 / +5.1
     - +50.2 / +5.9
   * - Routed and extracted, before the swaps (ps)
     - +11.4 / -2.2
     - not routed
     - +11.6 / +2.2
   * - Final setup at SS and TT, hold at FF (ps)
     - +25.2, +140.9, +5.5
     - not routed
     - +25.1, +171.5, +5.3
   * - SLVT share
     - 1.70% (989 cells)
     - 4.2% at global routing
     - 6.08% (3,527 cells)
   * - Hold cells in the final netlist
     - 3,556
     - not routed
     - 3,302
   * - Cells, cell area
     - 58,069, 7,977.1 um2
     - 58,277, 8,002 um2 at global routing
     - 57,972, 8,002.7 um2
   * - Slew misses at SS
     - none
     - not routed
     - 2 pins of one net

The slacks here are the flow's own, at 952 ps. Sign-off was not run on this layout.
