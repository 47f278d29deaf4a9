======================================================================
Run 035: release 1.5 from a clean checkout, both grades on one build
======================================================================

``make signoff CPUS=7-14 SIGNOFF_ARGS=--record`` ran as one command in a fresh clone of commit 68c8c42 beside the locked limits, with ``build/`` a link to an empty folder. It built the layout once, at 952 ps, and then ran ``signoff run`` with the block's configuration and with the 1.05 GHz grade's on that build, followed by every own check. The stages to GDS took 78 minutes (detailed routing 47), the views and hand-off 9, each sign-off run about 12 and the own checks 19, 129 minutes in all::

    SIGNOFF PASS donkey_chk: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS donkey_chk_1050: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clock_slew: donkey_chk_1050 ss func clk: worst 51.6 ps at clkbuf_leaf_620_clk_regs/A (buffer), 0 of 10453 pins over the 60.0 ps limit
    check_spares: all checks passed
    own: log-meeting-fails PASS
    signoff: sign-off command and own checks exit 0

Both grades sign off, and all 16 own checks and failing cases pass. The record check was not applicable, because the run renewed ``runs/signoff.csv`` (``--record``); the ``--release`` runs on this build check it (run 036).

Synthesis gave release 1.4's netlist byte for byte, and every stage up to detailed routing printed run 031's figures, so the routed design was run 031's. The swap stage then repaired it to its margins, as in run 034::

    eco: routed design: setup 10.4 ps, hold 18.9 ps at SS and 2.2 ps at FF, 0 slew violations
    repair_hold_by_swap: ff round 1, 12 paths missing hold, 12 cells swapped
    eco: after 27 threshold-voltage swaps: setup 25.1 ps, hold 18.9 ps at SS and 5.0 ps at FF, 0 slew violations
    final: setup at ss 25.1 ps (tns 0.0), hold at ff 5.0 ps (tns 0.0), 57972 cells, 8002 um2, slvt 6.1%

Fifteen cells took the SLVT flavour on the worst setup paths at SS, and twelve went from LVT to RVT on the paths under 5 ps of hold at FF. No cell was added and no wire moved, and the spare check passes.

.. list-table::
   :header-rows: 1

   * - Figure (ps unless stated)
     - Release 1.4 (runs 031 and 032)
     - Run 035 at 1.0 GHz
     - Run 035 at 1.05 GHz
   * - Setup at SS, TT, FF
     - +56.2, +220.8, +273.4 at 1.0 GHz; +10.4, +172.8, +225.4 at 1.05 GHz
     - +56.2, +220.8, +273.4
     - +25.1, +172.8, +225.4
   * - Hold at SS, TT, FF
     - +18.9, +12.7, +2.2
     - +18.9, +12.7, +5.0
     - +18.9, +12.7, +5.0
   * - Shift setup at SS, TT, FF
     - +560.5, +685.9, +758.4 at 1.0 GHz; +512.5, +637.9, +710.4 at 1.05 GHz
     - +560.5, +685.9, +758.4
     - +512.5, +637.9, +710.4
   * - Shift hold at FF
     - +2.2
     - +5.0
     - +5.0
   * - SLVT share
     - 6.03% (3,494 cells)
     - 6.05% (3,509 cells)
     - one layout
   * - Hold cells in the final netlist
     - 3,302
     - 3,302
     - one layout
   * - Placed cells, cell area
     - 57,972, 8,002.5 um2
     - 57,972, 8,002.5 um2
     - one layout
   * - Power at TT with the workload's activity (estimate)
     - 161.2 mW, 167.5 mW
     - 161.2 mW
     - 167.5 mW
   * - IR drop (estimate)
     - 1.46%, 1.51%
     - 1.46%
     - 1.51%

The bench carried the error log's meeting cases for the first time. ``band_meeting``, in the ``faults`` run, made four meetings at each offset of the load fault from the store fault's cycle d, one for each pair of lanes, and the log held the load fault at d-1, d and d+1 and the store fault at d+2::

    band_meeting: meetings made at d-1: 4, d: 4, d+1: 4, d+2: 4

``waiting_record``, in the ``regs`` run, applied the interface's rule to each record that it read after a clear::

    round 1 B: B of round 1 has release figure 014 against 014 of A of round 1, STATUS[0] 0, so the rule says waited
    round 2 A: A of round 2 has release figure 01a against 014 of B of round 1, STATUS[0] 1, so the rule says later run
    round 2 B: B of round 2 has release figure 01a against 01a of A of round 2, STATUS[0] 1, so the rule says undecidable

The bench's twelve runs took 151 s with its build, and both cases also passed in gate simulation of the synthesized and the final netlist. Coverage (99.6% of lines, 98.8% of branches) and the mutant scores (100%, and 95% in control) are release 1.4's. The one surviving control mutant is the known one of the configuration start.

Setup at 1.0 GHz is unchanged, because its worst path is on ``hclk`` (``haddr[4]`` to ``u_regs.hrdata[4]``, run 034).
