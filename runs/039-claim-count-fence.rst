==========================================================
Run 039: the claim count fenced with the SCB release loop
==========================================================

``make signoff CPUS=0-6 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 4770d72 with ``build/`` empty. The commit adds the head window's claim count (``u_scb.window_claim_q``) to the SCB release loop's fence, which then holds 49 registers. The netlist is run 038's::

    fence_cells: scb_loop holds 49 cells, 17.9 um2 in 65.3 um2 (27%)
    resized: setup at ss 40.8 ps (tns 0.0), hold at ff -14.4 ps (tns -1380.2), 52971 cells, 7329 um2, slvt 2.4%
    cts: setup at ss 23.5 ps (tns 0.0), hold at ff -3.8 ps (tns -33.2), 57598 cells, 7946 um2, slvt 2.9%
    grt: setup at ss 50.1 ps (tns 0.0), hold at ff -6.8 ps (tns -6.8), 58058 cells, 8006 um2, slvt 3.1%
    eco: routed design: setup 10.8 ps, hold 14.4 ps at SS and -6.7 ps at FF, 0 slew violations
    eco: after 11 threshold-voltage swaps: setup 25.5 ps, hold 14.4 ps at SS and -2.5 ps at FF, 0 slew violations

The fence mended the grade's setup: at 952 ps the routed design had +10.8 ps and the swap stage took it to its 25 ps margin with five swaps to SLVT, where run 038 ended at -4.6 ps. Detailed routing ended with no violation after six passes (20,276 violations after the first, 3,687 and 3,069 after the next two).

Hold at FF now misses. Repair at global routing left one endpoint at -6.8 ps, an input of the leading core's load data::

    eco: hold at FF reached -2.5 ps, under its margin of 5 ps, held by this path:
    Startpoint: lead_ld_data[73] (input port clocked by clk)
    Endpoint: u_retire.ld_data_q[73]$_DFF_P_

The path is the pin, one hold buffer (BUFx2) and the input buffer, both RVT already, into a port register whose clock arrives late on its branch. The swap stage had no slower flavour left to use and adds no cell, so the path stayed short.

The 1.0 GHz sign-off failed on that path alone. Every other check passed, capacitance and the equivalence proofs included::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.002722 ns (at least 0), lead_ld_data[73] to u_retire.ld_data_q[73]$_DFF_P_/D; 1 of 17020 endpoints miss
            fail hold/shift/FF: -0.000707 ns (at least 0), lead_ld_data[73] to u_retire.ld_data_q[73]$_DFF_P_/D; 1 of 17011 endpoints miss
    SIGNOFF FAIL donkey_chk (not signed off): 27 passed; failed: slack

At 1.0 GHz setup is +73.5 ps at SS, +244.7 at TT and +281.8 at FF, and the port registers sit within 38.3 ps of the mean arrival. The power is 161.4 mW and the IR drop 1.46% (estimates). The grade's sign-off run had, when this record was written, passed setup at 952 ps and failed the same two hold items, with its other checks still running. The own checks had not run.

.. list-table::
   :header-rows: 1

   * - Figure (ps), swap stage at 952 ps
     - Run 038
     - Run 039
   * - Setup at SS, routed design
     - -18.0
     - +10.8
   * - Setup at SS after the swaps
     - -4.6
     - +25.5
   * - Hold at FF, routed design
     - +0.3
     - -6.7
   * - Hold at FF after the swaps
     - +5.1
     - -2.5
   * - Swaps
     - 72
     - 11

Cause of the hold miss
----------------------

The global-routing log shows where the path lost its delay. The second hold repair ended with no endpoint under the 10 ps margin, and the next step, which repairs the long nets of delay cells against the 40% slew margin, sized six delay cells up to buffers::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    ...
    repair_wide_nets: 23 nets of 100000 loads or 30 um or more driven by HB*, worst slew 256.5 ps before, 0 buffers added
    grt: setup at ss 50.1 ps (tns 0.0), hold at ff -6.8 ps (tns -6.8), 58058 cells, 8006 um2, slvt 3.1%

One of them was ``hold17228``, the only delay cell on ``lead_ld_data[73]``, which sign-off reads as a BUFx2. No hold repair followed it. The flow now repairs hold once more after that step, with the delay cells barred, so that a buffer able to drive the long wire makes up the lost delay.

The own clock-slew check was later run on this build at SS in the functional mode alone. It passed, with the worst pin at 56.8 ps (``clkbuf_leaf_62_clk_regs/A``) and the worst clock gate pin at 56.0 ps on ``hclk``. No gate was copied across the column in this layout, while run 038's 63.1 ps was at such a copy.
