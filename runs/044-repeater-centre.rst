==========================================================
Run 044: clock repeaters moved to the centre of their loads
==========================================================

``make signoff CPUS=8-14 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 689a82a with ``build/`` empty. The netlist, fences and placement are run 040's, which the stages up to placement reproduced exactly. The commit changes one step of the clock stage.

``repair_clock_nets -max_wire_length 50`` puts its repeater at the near end of the wire that it splits. In run 040 the repeater ``wire16431`` stood at y = 117 um and drove 14 leaf buffers spread from y = 122 to 157 um, so it drove as much wire as the leaf net had, and the farthest leaf read 60.1 ps of slew at SS. Two other repeaters stood beside it with 13 and 10 leaf buffers over the same span, and three more near y = 200 um. A repeater that drives more than two buffers is now moved to the buffer nearest their centre, or part of the way if its own input net would pass 50 um. Repeaters with one or two loads sit on a long wire and stay where they split it. The step runs before the macro tree is fed and before setup and hold repair, so every later step sees the new arrivals. The clock stage printed::

    center_clock_repeaters: wire16431 moved 22.0 um toward its 14 loads, input net 40.4 um
    center_clock_repeaters: wire16432 moved 23.0 um toward its 13 loads, input net 35.7 um
    center_clock_repeaters: wire16433 moved 21.0 um toward its 10 loads, input net 30.9 um
    center_clock_repeaters: wire16434 moved 29.0 um toward its 9 loads, input net 45.0 um
    center_clock_repeaters: wire16435 moved 24.0 um toward its 8 loads, input net 38.5 um
    center_clock_repeaters: wire16436 moved 29.0 um toward its 12 loads, input net 47.2 um
    center_clock_repeaters: wire16445 moved 6.0 um toward its 3 loads, input net 49.2 um
    center_clock_repeaters: wire16446 moved 5.0 um toward its 3 loads, input net 45.2 um
    center_clock_repeaters: 8 repeaters moved
    cts: setup at ss 23.5 ps (tns 0.0), hold at ff -3.9 ps (tns -33.2), 57507 cells, 7937 um2, slvt 2.9%
    grt: setup at ss 50.2 ps (tns 0.0), hold at ff 3.1 ps (tns 0.0), 57945 cells, 7995 um2, slvt 3.1%
    extracted: setup at ss 13.0 ps (tns 0.0), hold at ff -3.6 ps (tns -3.6), 57945 cells, 7995 um2, slvt 3.1%
    eco: after 23 threshold-voltage swaps: setup 25.4 ps, hold 14.1 ps at SS and 5.6 ps at FF, 0 slew violations

Unlike the BUFx24 sizing of runs 041 and 042, the move brought the port registers closer to the mean, since the far leaves of the moved repeaters now arrive earlier:

.. list-table::
   :header-rows: 1

   * - At global routing
     - Run 040
     - Run 044
   * - Setup at SS, 952 ps (ps)
     - +50.5
     - +50.2
   * - Hold at FF (ps)
     - +10.0
     - +3.1
   * - Latest port register after the mean arrival (ps)
     - 38.8
     - 37.2
   * - Macros ahead of the mean (ps)
     - 37.8 to 43.8
     - 37.8 to 44.0

The hold figure at global routing fell to 3.1 ps in the last incremental route, after the last hold pass had left every path at 10 ps or more. The path runs from ``u_retire.scb_wr_code[88]`` through an inverter and the placement buffer ``place13733``, which drives 10.2 fF into ``wdata_in[24]`` of the east macro of SCB bank 0. The swap stage repaired hold at FF after extraction in three rounds (10 cells). Detailed routing ended with no violation after seven passes (19,878 after the first, then 3,750, 2,944, 94, 3, 3 and 0).

Sign-off
--------

Both configurations passed every item::

    SIGNOFF PASS donkey_chk: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS donkey_chk_1050: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed, the failing-input cases included. The clock-slew check reads::

    clock_slew: donkey_chk ss func clk: worst 51.1 ps at clkbuf_leaf_272_clk_regs/A (buffer), 0 of 10538 pins over the 60.0 ps limit
    clock_slew: donkey_chk ss func hclk: worst 55.7 ps at clkbuf_0_u_regs.log_clk/A (buffer), 0 of 742 pins over the 60.0 ps limit
    clock_slew: donkey_chk tt func clk: worst 48.1 ps at clkbuf_leaf_272_clk_regs/A (buffer), 0 of 10538 pins over the 60.0 ps limit
    clock_slew: donkey_chk ff func clk: worst 48.4 ps at clkbuf_leaf_272_clk_regs/A (buffer), 0 of 10538 pins over the 60.0 ps limit

The shift mode and the grade read the same. ``tb/pending`` is empty after this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 040
     - Run 044
   * - Setup at SS, 1.0 GHz and 1.05 GHz (ps)
     - +73.4, +25.4
     - +72.8, +25.4
   * - Setup at TT and FF, 1.0 GHz (ps)
     - +240.3, +282.3
     - +240.1, +279.2
   * - Hold at SS, TT and FF (ps)
     - +15.2, +9.6, +5.0
     - +14.1, +11.3, +5.6
   * - Scan shift setup at SS, 1.0 GHz and 1.05 GHz (ps)
     - +522.7, +474.7
     - +542.1, +494.1
   * - Own clock-tree slew at SS (ps)
     - 60.1 on ``clk`` (miss), 55.1 on ``hclk``
     - 51.1 on ``clk``, 55.7 on ``hclk``
   * - Data slew, worst at SS (ps, limit 320)
     - 277.3
     - 300.9
   * - Capacitance, worst pin (fF, limit 23.04)
     - 21.39
     - 21.10 (FF)
   * - Port registers about the mean arrival at SS (ps)
     - 41.3
     - 36.1
   * - Placed cells, area, SLVT share
     - 58,046, 8,003.2 um2, 3.16%
     - 57,945, 7,994.8 um2, 3.09%
   * - Power at TT, 1.0 GHz and 1.05 GHz (mW, estimate)
     - 161.3, 167.7
     - 161.3, 167.7
   * - IR drop, 1.0 GHz and 1.05 GHz (estimate)
     - 1.46%, 1.51%
     - 1.46%, 1.51%

Run 045
-------

Because the hold figure at global routing had fallen to 3.1 ps, a second clean run started in parallel on the other eight cores, with one more hold pass (buffers only) and incremental route after the last one. It reached +10.0 ps of hold at FF at global routing, but the extra legalization cost the SCB release loop 15 ps there (setup +35.3 ps at 952 ps, endpoint ``u_scb.rel_fault``). After the swap stage it read +25.5 ps of setup and +5.0 ps of hold at FF, and its 1.0 GHz sign-off passed. It was stopped during the grade's sign-off once run 044 had passed, and its change was not taken into the flow.
