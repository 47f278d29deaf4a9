=====================================================
Run 040: hold repaired again after the net repair
=====================================================

``make signoff CPUS=0-7 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit a0c3275 with ``build/`` empty. The netlist is run 038's and the fences are run 039's. The commit changes three steps of the flow, one for each miss of runs 038 and 039:

- At global routing, hold is repaired once more after the delay cells' long nets, with buffers only. That net repair had sized the only delay cell of ``lead_ld_data[73]`` up to a buffer in run 039, which left the input 2.7 ps short of hold at FF at sign-off.
- Routed ``repair_design`` keeps a 10% capacitance margin, for run 038's 85 um net that read 4% over its limit.
- A buffer that drives a clock gate's clock pin over more than 30 um is sized to a BUFx24, for run 038's 63.1 ps at a gate copy's clock pin.

The stages printed::

    clock: max_length16430 drives net16429 over 40.7 um to u_log.u_a_icg.u_cell and is now BUFx24_ASAP7_75t_L
    clock: clkbuf_1_0_0_clk drives clknet_1_0_0_clk over 34.7 um to u_log.u_b_icg.u_cell and is now BUFx24_ASAP7_75t_L
    cts: setup at ss 23.5 ps (tns 0.0), hold at ff -3.9 ps (tns -33.2), 57590 cells, 7945 um2, slvt 2.9%
    repair_wide_nets: 23 nets of 100000 loads or 30 um or more driven by HB*, worst slew 273.0 ps before, 0 buffers added
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -2.574 |  -2.574 | u_retire.ld_data_q[73]$_DFF_P_/D
        final |       0 |       1 |            0 |    +0.0% |  10.000 |   0.000 | u_regs.lvq_limit_q[0]$_SDFF_PN0_/SI
    grt: setup at ss 50.5 ps (tns 0.0), hold at ff 10.0 ps (tns 0.0), 58046 cells, 8003 um2, slvt 3.1%
    eco: routed design: setup 15.3 ps, hold 15.2 ps at SS and 0.8 ps at FF, 0 slew violations
    eco: after 26 threshold-voltage swaps: setup 25.4 ps, hold 15.2 ps at SS and 5.0 ps at FF, 0 slew violations

The net repair again sized the same delay cell, and the new pass mended the path with one buffer. No gate was copied across the column in this placement either. Detailed routing ended with no violation after five passes (20,022 after the first, then 3,911, 3,075, 114 and 9). The swap stage reached all three of its margins.

Sign-off
--------

Both configurations failed on one item each, the pending rows of run 039's hold miss, which no longer fails::

    FAIL  slack        36 of 37 items passed, 213 s
            fail pending/hold/*/FF: nothing fails under the pending row donkey_chk:slack:hold/*/FF: remove the row
    SIGNOFF FAIL donkey_chk (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL donkey_chk_1050 (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed at both grades: hold is +15.2 ps at SS, +9.6 at TT and +5.0 at FF in both modes, no pin is over its capacitance limit (worst 21.39 fF against 23.04 at SS) and no data pin over 320 ps (277.3 ps at worst). The rows were taken out of ``tb/pending`` afterwards.

The own checks passed except the clock-slew check, which found one pin 0.1 ps over the limit at SS, in both modes and at both grades::

    clock_slew: FAIL donkey_chk ss func clk: worst 60.1 ps at clkbuf_leaf_62_clk_regs/A (buffer), 1 of 10538 pins over the 60.0 ps limit
    clock_slew: donkey_chk tt func clk: worst 57.4 ps at clkbuf_leaf_62_clk_regs/A (buffer), 0 of 10538 pins over the 60.0 ps limit
    clock_slew: donkey_chk ss func hclk: worst 55.1 ps at clkbuf_0_u_regs.log_clk/A (buffer), 0 of 742 pins over the 60.0 ps limit

The pin is the farthest load of ``wire16431``, a repeater that the clock stage added and sized to a BUFx12f, already SLVT by the end of that stage. It drives 14 leaf buffers spread from y = 122 to 157 um, from y = 117 um. Placement and the tree up to this repeater are the same as in run 039, whose routing gave the same pin 56.8 ps. The swap stage cannot mend it, because it keeps every cell's outline and the repeater has no faster flavour. The gate copies' pins of run 038 are within the limit: no gate was copied in this placement, and the gates' clock drivers are BUFx24.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 039
     - Run 040
   * - Setup at SS, 1.0 GHz and 1.05 GHz (ps)
     - +73.5, +25.5
     - +73.4, +25.4
   * - Hold at SS and FF (ps)
     - +14.4, -2.7 (miss)
     - +15.2, +5.0
   * - Capacitance, worst pin at SS (fF, limit 23.04)
     - within the limit
     - 21.39
   * - Own clock-tree slew at SS (ps)
     - 56.8 (one mode and grade only)
     - 60.1 (miss)
   * - Placed cells, area, SLVT share
     - 58,058, 8,006 um2, 3.1% in the flow's report
     - 58,046, 8,003.2 um2, 3.16%
   * - Power at TT, 1.0 GHz and 1.05 GHz (mW, estimate)
     - 161.4, not run
     - 161.3, 167.7
   * - IR drop, 1.0 GHz and 1.05 GHz (estimate)
     - 1.46%, not run
     - 1.46%, 1.51%
   * - Port registers about the mean arrival (ps)
     - 38.3
     - 41.3
