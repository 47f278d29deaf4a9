==========================================================================
Run 034: the swap stage held to its margins, on run 031's routed design
==========================================================================

The swap stage on the routed design (``flow/donkey_chk/eco.tcl``) stopped when no slack was negative, so run 031's routed design kept +10.4 ps of setup at 952 ps and +2.2 ps of hold at FF, under the stage's margins of 25 and 5 ps. Commit 5a4556f makes it stop only when setup at SS meets 25 ps, hold at SS and FF meets 5 ps and no pin is over its slew limit. It keeps the swaps when they reduce the slack below zero, or failing that the slack below the margins, with no more slew misses than before.

To see the stage on its own before the release, ``make signoff CPUS=0-7`` ran in a clone of commit 5a4556f with ``build/`` a copy of run 031's. Only the stage's own files had changed, so the stamps kept synthesis to detailed routing and the build restarted at the swap stage::

    stamp: route.sha inputs unchanged
    stamp: eco.sha inputs changed, 16 files
    eco: routed design: setup 10.4 ps, hold 18.9 ps at SS and 2.2 ps at FF, 0 slew violations
    swapped: setup at ss 25.1 ps (tns 0.0), hold at ff 2.2 ps (tns 0.0), 57972 cells, 8002 um2, slvt 6.1%
    repair_hold_by_swap: ff round 1, 12 paths missing hold, 12 cells swapped
    eco: after 27 threshold-voltage swaps: setup 25.1 ps, hold 18.9 ps at SS and 5.0 ps at FF, 0 slew violations
    eco_apply: 27 threshold-voltage swaps on the routed database
    SIGNOFF PASS donkey_chk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS donkey_chk_1050: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Fifteen cells on the worst setup paths at SS took the SLVT flavour, and twelve cells on the paths under 5 ps of hold at FF went from LVT to RVT, seven of them the retire stage's registers of the SCB write code. Both configurations gave SIGNOFF PASS, with the record within its bounds, and every own check and failing case passed. The bench was release 1.4's, since the new cases of the error log came later.

.. list-table::
   :header-rows: 1

   * - Figure (ps unless stated)
     - Run 031
     - Run 034
   * - Setup at SS, 1.0 GHz
     - +56.2
     - +56.2
   * - Setup at SS, 1.05 GHz
     - +10.4
     - +25.1
   * - Hold at SS, TT, FF
     - +18.9, +12.7, +2.2
     - +18.9, +12.7, +5.0
   * - SLVT share
     - 6.03% (3,494 cells)
     - 6.05% (3,509 cells)
   * - Placed cells, cell area
     - 57,972, 8,002.5 um2
     - 57,972, 8,002.5 um2
   * - Power at TT, 1.0 GHz (estimate)
     - 161.2 mW
     - 161.2 mW

Setup at 1.0 GHz did not move, because the worst path at that period runs from the AHB-Lite input ``haddr[4]`` to ``u_regs.hrdata[4]`` on ``hclk``, whose period is the same in both grades. The SCB loop follows at +73.1 ps. At 952 ps the loop holds the worst three paths, from +25.1 ps.

The stage's report of a margin that it cannot reach was tried on the same routed database in a scratch clone, with the margins raised to 60 and 30 ps and the swaps forced to be dropped, an edit that was not committed. The stage swapped 1,694 cells, went back to the routed masters and parasitics, printed each figure with the one worst path behind it, and ended without error::

    eco: setup at SS reached 10.4 ps, under its margin of 60 ps, held by this path:
    Startpoint: u_scb.fifo_head_q[8]$_SDFFE_PN0P_
    Endpoint: u_scb.scb_free[0]$_SDFF_PN0_
    eco: hold at FF reached 2.2 ps, under its margin of 30 ps, held by this path:
    Startpoint: u_retire.scb_wr_code[75]$_DFF_P_
    Endpoint: u_scb.u_scb_bank0.u_east.u_macro

The first version of the report printed the worst path of every path group, led by the ``rst_n`` bound with 467 ps of slack. It now finds the worst endpoint across the groups and reports that path (commit 68c8c42).
