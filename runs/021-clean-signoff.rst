====================================
Run 021: make signoff, SIGNOFF PASS
====================================

``make signoff CPUS=0-7 SIGNOFF_ARGS=--record`` in a fresh clone of commit 0500781 with no ``build/``, as one command. The clone was not touched while it ran. Its flow is that of commit 1934bdb:

- gate copies on the far side of the macro column (run 018);
- gated roots that drive more than 8 buffers stay BUFx24 (run 019);
- nets of 20 loads or 100 um or more repaired to a 40% slew margin at global routing, before and after timing repair (runs 018 and 020);
- clock nets that cross the column on the root nets' non-default rule (run 020).

The flow took 77 minutes to the hand-off folder, detailed routing ended with no violation, and the sign-off command took 12 minutes; the whole command, own checks included, took 106 minutes.

Verdict::

    SIGNOFF PASS donkey_chk: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lies outside the project's usual folder, so the lock was not compared in this run; ``signoff lock`` in the project passes.

Every own check passed, the failing cases included::

    clock_slew: ss func clk: worst 52.9 ps at clkbuf_leaf_54_clk_regs/A (buffer), 0 of 10473 pins over the 60.0 ps limit
    clock_slew: ss func hclk: worst 56.4 ps at clkbuf_4_0_0_hclk_regs/A (buffer), 0 of 714 pins over the 60.0 ps limit

Figures
=======

Slack in ps, from sign-off:

============  ========  ========  ========  =======  =======  =======
Mode          Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
============  ========  ========  ========  =======  =======  =======
func          +6.0      +145.9    +194.5    +8.6     +4.3     +2.2
shift         +586.7    +703.4    +772.2    +8.6     +4.3     +2.2
============  ========  ========  ========  =======  =======  =======

- Global routing: 2 crossing clock nets took the rule; the wide and long nets ended at 191.5 ps by the estimate; setup +49.4 ps at SS, hold +1.9 ps at FF; no overflow.
- ECO: 4 threshold-voltage swaps (1 setup, 3 hold). The extracted routed design read setup +3.0 ps at SS and hold -2.3 ps at FF, and +6.0 and +2.2 ps after them. The stage found no slew violation.
- Data slew: 0 pins over 320 ps; worst 291.1 ps at SS, at ``u_scb.rel_addr[8]``.
- Clock-pin slew at TT: 33.1 ps, worst register. Clock tree at SS: 52.9 ps on ``clk`` and 56.4 ps on ``hclk`` (own check).
- Port skew at SS: 32.9 ps on ``clk`` (50 allowed), 9.6 ps on ``hclk`` (94 allowed).
- Hold buffers: 2,957 at the clock stage, none on macro inputs or on paths from macros.
- SLVT 1.53% (877 of 57,388 cells); cell area 7,882.0 um2 in a 22,078 um2 die; IR drop 1.46%; power 160.9 mW (estimates).
- DRC: no marker beyond the 15 rules that stock blocks break; LVS, routing, equivalence, gate simulation, crossings, coverage (99.6% and 98.8%) and mutants (100% and 95%) passed.

Worst paths
===========

Setup at SS, the SCB head loop, from the FIFO head through the window compare (``timing/func/SS/setup.rpt``)::

    Startpoint: u_scb.fifo_head_q[4]$_SDFFE_PN0P_
    Endpoint: u_scb.window_head_q[6]$_SDFFE_PN0P_
                        0.0216    0.0006    0.3927 ^ u_scb.fifo_head_q[4]$_SDFFE_PN0P_/CLK (SDFHx2_ASAP7_75t_SL)
         3    2.6394    0.0306    0.0600    0.4527 ^ u_scb.fifo_head_q[4]$_SDFFE_PN0P_/QN (SDFHx2_ASAP7_75t_SL)
                        0.0124    0.0001    1.3110 v u_scb.window_head_q[6]$_SDFFE_PN0P_/D (SDFHx4_ASAP7_75t_L)
                                            0.0060   slack (MET)

Hold at FF, a read address into the west macro of SCB bank 0, whose clock leads (``timing/func/FF/hold.rpt``)::

    Startpoint: u_scb.rd_row_q[6]$_SDFFE_PN0P_
    Endpoint: u_scb.u_scb_bank0.u_west.u_macro
                        0.0254    0.0017    0.2861 v u_scb.u_scb_bank0.u_west.u_macro/raddr_in[6] (fakeregfile_128x64)
                        0.0242    0.0065    0.2385 ^ u_scb.u_scb_bank0.u_west.u_macro/rclk (fakeregfile_128x64)
                                  0.0500    0.2839   library hold time
                                            0.0022   slack (MET)
