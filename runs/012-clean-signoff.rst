===========================================
Run 012: make signoff from a clean checkout
===========================================

``make signoff CPUS=0-7 SIGNOFF_ARGS=--record`` ran as one command in a fresh clone of commit 012869d with no ``build/`` folder, on eight cores. It built every stage to GDS, the repair stage on the routed design and the hand-off folder, ran ``signoff run signoff/donkey_chk.toml`` in full with ``--record`` and then the project's own checks. The stages took 64 minutes, the views 5 and the sign-off command 16. The commits after 012869d change only the placement gate of the landing checks and documents.

The verdict is SIGNOFF FAIL, with 25 checks passed and two failed, slew in ``electrical`` and clock slew in ``clocks``. Setup and hold are met in both modes at SS, TT and FF, and DRC, LVS, routing, equivalence, gate simulation and crossings pass::

    PASS  slack        36 of 36 items passed, 140 s
    PASS  lvs          7 of 7 items passed, 179 s
    PASS  drc          3 of 3 items passed, 570 s
    FAIL  electrical   7 of 13 items passed, 137 s
            fail slew/func/SS: 63 pins over; worst wire18777/A 0.6297 ns (at most 0.32), wire18698/A 0.5827 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed, 710 s
            fail slew/func/TT: 69.534 ps (at most 60), u_rdport.lvq_evt_kind[0]$_SDFF_PP1_/CLK; 10 of 8047 pins over
    SIGNOFF FAIL donkey_chk (not signed off): 25 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Stages
======

::

    grt: setup at ss 44.4 ps (tns 0.0), hold at ff -3.0 ps (tns -5.5), 57247 cells, 7871 um2, slvt 1.8%
    eco: routed design: setup 11.0 ps, hold 8.8 ps at SS and -9.9 ps at FF, 116 slew violations
    eco: after 160 threshold-voltage swaps: setup 11.0 ps, hold 8.8 ps at SS and 0.6 ps at FF, 74 slew violations
    eco_apply: 160 threshold-voltage swaps on the routed database

Global routing ended without overflow. The macros sat 24 to 48 ps ahead of the registers' mean after global routing, inside the 50 ps aim's 30 ps tolerance. The repair stage's hold swaps took the 121 cells that launched the misses at FF, most of them the retire stage's SCB write-code flip-flops, to slower flavours, and sign-off read the same hold slack as the stage did (+0.6 ps at FF).

Worst paths
===========

The worst functional setup path at SS is the SCB head loop again, now with 11.0 ps to spare::

    Startpoint: u_scb.fifo_count_q[1]$_SDFF_PN0_
    Endpoint: u_scb.window_head_q[5]$_SDFFE_PN0P_
         3    4.1289    0.0232    0.0481    0.4284 v u_scb.fifo_count_q[1]$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_SL)
        10   35.0773    0.0319    0.0259    0.4924 v place12413/Y (BUFx10_ASAP7_75t_SL)
         4    8.0167    0.0200    0.0817    0.5741 v place12411/Y (BUFx12f_ASAP7_75t_SL)
                                            0.0110   slack (MET)

The worst hold path at FF runs from a retire-stage flip-flop into SCB bank 0's write data::

    Startpoint: u_retire.scb_wr_code[104]$_DFF_P_
    Endpoint: u_scb.u_scb_bank0.u_east.u_macro
                        0.0113    0.0005    0.2030 ^ u_retire.scb_wr_code[104]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.1888    0.0156    0.0368    0.2398 ^ u_retire.scb_wr_code[104]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         1    8.9117    0.0284    0.0217    0.2693 v place12948/Y (BUFx2_ASAP7_75t_R)
                                            0.0006   slack (MET)

The slew misses are the log record bus, which runs from the log unit in the north band to the register block's readable copy, now fenced at the south edge::

    Startpoint: u_log.log_a_addr[30]$_DFF_P_
    Endpoint: u_regs.log_a_addr_q[30]$_DFF_P_
         2   53.7111    0.2478    0.1793    0.1793 v u_log.log_a_addr[30]$_DFF_P_/QN (SDFHx3_ASAP7_75t_R)
         1    2.2520    0.0371    0.3125    0.4918 v wire18777/Y (BUFx16f_ASAP7_75t_R)
                                            0.3865   slack (MET)

Each log flip-flop drives about 54 fF alone, since its long-wire repeater stands at (24.7, 16.2) um, inside the fence. The detailed placements join to a fence's group every cell that drives only its members, which was meant for the clock and hold buffers of the register block, and it drew these repeaters in as well. The fix is to join only cells whose drivers are inside the fence too, or that sit on a clock net. The clock pins over 60 ps at TT are not traced yet.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 012
   * - Setup slack, functional mode, SS / TT / FF (ps)
     - -3.0 / +177.0 / +228.6
     - +11.0 / +123.3 / +164.9
   * - Hold slack, SS / TT / FF (ps)
     - +12.2 / +9.5 / +3.6
     - +8.8 / +6.9 / +0.6
   * - Setup slack, shift mode, SS (ps)
     - +685.7
     - +386.5
   * - Clock skew, port skew (ps)
     - 82.2, 52.4
     - 67.8, 31.3
   * - Clock-pin slew at TT, worst (ps)
     - 43.0
     - 69.5
   * - Data pins over the slew limit at SS
     - 0
     - 63
   * - Cells, cell area (um2), utilization
     - 54,262, 7,545, 59.7%
     - 57,247, 7,871, 61.3%
   * - Static drop, power
     - 1.46%, 158.4 mW
     - 1.46%, 160.4 mW
   * - DRC markers beyond a stock block
     - 0
     - 0

The shift-mode setup margin fell because the log bus now crosses the whole strip, and its 1.0 ns crossing bound binds there. The register block's port registers on ``hclk`` now sit within 6.2 ps of their mean, against 52.4 ps in run 007. Static drop and power rest on the typical-only macro view and are estimates.

Own checks
==========

The project's own checks ran after the sign-off command, and the whole command took 103 minutes. All passed except clock slew:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, four chains
     - pass, 2,510, 2,510, 2,510 and 517 flip-flops, every bit compared
   * - Four-state reset
     - pass
   * - Bus plan
     - pass, all 15 buses match
   * - Cell targets
     - pass, 1,084 of 57,247 cells SLVT (1.89%), outline exact
   * - View check
     - pass, the views agree
   * - Clock slew at SS, TT and FF
     - fail, at SS 13 ``clk`` pins over 60 ps, worst 98.9 ps at ``clkbuf_macro_l1_1/A``, and 6 ``hclk`` pins, worst 64.4 ps
   * - Failing cases of each check and the latency bound
     - pass, each failed as it must

The worst clock pin is the input of a macro tree driver at the end of its 67 um wire from the root, the wire that run 011 had split with a repeater. ``signoff/pending`` was empty in this checkout, so ``make signoff`` exited 1 on the clock-slew check as well as on the sign-off command. The misses now stand in ``signoff/pending``.
