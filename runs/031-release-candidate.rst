==========================================================================
Run 031: release 1.4 from a clean checkout, both grades on one build
==========================================================================

``make signoff CPUS=7-14 SIGNOFF_ARGS=--record`` ran as one command in a fresh clone of commit 143da1e beside the locked limits, with ``build/`` a link to an empty folder. It built the layout once, at 952 ps, and then ran ``signoff run`` with the block's configuration and with the 1.05 GHz grade's on that build, followed by every own check. The stages to GDS took 80 minutes (detailed routing 49), each sign-off run about 20 and the own checks 22, 137 minutes in all::

    SIGNOFF PASS donkey_chk: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  power        3 of 4 items passed, 356 s
            fail period/clk: the workload test=workload runs clk at 1 ns, and the mode func signs it off at 0.952 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 356 s
    SIGNOFF FAIL donkey_chk_1050 (not signed off): 26 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own: clock-slew PASS
    clock_slew: donkey_chk_1050 ss func clk: worst 51.6 ps at clkbuf_leaf_620_clk_regs/A (buffer), 0 of 10453 pins over the 60.0 ps limit
    own: latency-fails PASS

The block signs off at 1.0 GHz, and all 15 own checks and failing cases pass, the clock-slew check at each grade's period among them. The grade passed every check but power and IR drop, which failed because its configuration did not give the bench the grade's period: the bench runs ``clk`` at 1.0 ns unless it is told otherwise, and sign-off takes power at the signed-off period. The configuration now passes ``+period_ns=0.952`` to the workload (commit 16e165f). That changes no input of the build, so the grade was signed off again on this build (run 032). A check of only power and IR drop with the new configuration gave 167.5 mW and 1.51% and passed.

Synthesis gave release 1.3's netlist byte for byte. Global routing met its 50 ps margin with no overflow, and detailed routing ended with no violation. The delay cells' long nets were repaired at global routing (10 nets, whose drivers were resized), and no pin exceeds its slew limit. The swap stage found the routed design at +10.4 ps of setup and +2.2 ps of hold at FF, and since neither was negative it stopped without a swap (``nothing to repair``). Its test compares the routed slacks with zero, not with its margins of 25 and 5 ps, so the release keeps 2.2 ps of hold at FF, 3.3 ps less than release 1.3. The same stage with the test against its margins, run on this routed database, reached +25.1 ps and +5.0 ps with 27 swaps; it needs a clean run of its own and is left to the next release.

.. list-table::
   :header-rows: 1

   * - Figure (ps unless stated)
     - Release 1.3 at 1.0 GHz (run 026)
     - Run 031 at 1.0 GHz
     - Run 031 at 1.05 GHz
   * - Setup at SS, TT, FF
     - +25.2, +140.9, +188.7
     - +56.2, +220.8, +273.4
     - +10.4, +172.8, +225.4
   * - Hold at SS, TT, FF
     - +15.4, +10.9, +5.5
     - +18.9, +12.7, +2.2
     - +18.9, +12.7, +2.2
   * - Shift setup at SS, TT, FF
     - +603.9, +716.8, +781.9
     - +560.5, +685.9, +758.4
     - +512.5, +637.9, +710.4
   * - Port registers about the mean arrival (limit)
     - 37.3 (50)
     - 36.5 (50)
     - 36.5 (47.6)
   * - Clock-pin slew at TT
     - 34.8
     - 30.1
     - 30.1
   * - Power at TT with the workload's activity (estimate)
     - 161.1 mW
     - 161.2 mW
     - 167.5 mW (run 032)
   * - IR drop (estimate)
     - 1.46%
     - 1.46%
     - 1.51% (run 032)
   * - Placed cells, cell area
     - 58,069, 7,977.1 um2
     - 57,972, 8,002.5 um2
     - as at 1.0 GHz
   * - SLVT share
     - 1.70% (989 cells)
     - 6.03% (3,494 cells)
     - as at 1.0 GHz
   * - Hold cells in the final netlist
     - 3,556
     - 3,302
     - as at 1.0 GHz
   * - Final utilization
     - 61.77%
     - 61.90%
     - as at 1.0 GHz

The three groups that lost the 48 ps first, read with the flow's extraction of the final database at SS:

.. list-table::
   :header-rows: 1

   * - Group (ps)
     - Release 1.3 at 952 ps
     - Run 031 at 952 ps
     - Run 031 at 1000 ps
   * - SCB release loop (from ``fifo_head_q`` and ``window_head_q``)
     - -22.8
     - +10.4
     - +58.4
   * - SEC-DED decode of the read port (``raw_code`` to ``decoded_entry``)
     - +8.6
     - +61.0
     - +109.0
   * - North outputs (``l2_st_*``, ``fault``, 10 fF load)
     - +8.9
     - +130.5
     - +178.5
   * - North inputs (``l2_credit``, ``l2_link_rst_n``)
     - +14.9
     - +79.0
     - +127.0

The SCB loop is still the worst path of the block, and the fence and the swaps closed the other two groups along with it. No RTL change was needed, so no register was copied.

Setup and hold in the shift mode at 1.05 GHz differ from the block's only by the bounds on the crossings, which follow the ``clk`` period.
