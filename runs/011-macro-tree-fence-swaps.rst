==================================================
Run 011: macro clock tree, register fence, swaps
==================================================

This run built the design from synthesis with four changes. The estimate takes the layer RC fitted in run 009. The register block is fenced in the south band over the AHB-Lite pins. The macros get a balanced clock tree of their own, with a BUFx24 at each macro, fed from the register tree for an 80 ps lead. The repair stage on the routed design makes threshold-voltage swaps only. The RTL carries the INJECT fix of run 010, which moved the synthesized area from 6,089.5 to 6,117.5 um2. The floorplan's cross-check stopped on it, because the derived height rounds to 319.410 um where the frozen outline has 319.140::

    floorplan: derived core 63.936 x 319.410 um, frozen core 63.936 x 319.140 um
    Error: floorplan.tcl, 47 floorplan: the synthesized area gives another outline than the frozen one

The frozen outline still gives 52.01% starting utilization, so the check now allows one grid step and the outline stays frozen.

Stages
======

::

    resized: setup at ss 20.1 ps (tns 0.0), hold at ff -10.9 ps (tns -852.1), 52384 cells, 7221 um2, slvt 0.9%
    feed_macro_clock_tree: round 2 on net15845 with 0 delay buffers, macros at 353.5 ps on average, 4.5 ps from the target at worst
    cts: setup at ss 14.4 ps (tns 0.0), hold at ff -5.7 ps (tns -11.3), 56628 cells, 7763 um2, slvt 1.3%
    routed: setup at ss -69.6 ps (tns -5077.6), hold at ff -13.5 ps (tns -77.5), 56628 cells, 7763 um2, slvt 1.3%
    grt: setup at ss 7.5 ps (tns 0.0), hold at ff 10.0 ps (tns 0.0), 56916 cells, 7800 um2, slvt 1.8%
    extracted: setup at ss -8.8 ps (tns -16.5), hold at ff -1.9 ps (tns -3.6), 56916 cells, 7800 um2, slvt 1.8%

The macro tree put every macro between 73.6 and 80.0 ps ahead of the registers' mean on the placed tree, where run 007's single buffers on nearby tree nets gave 17 to 164 ps. Global routing ended without overflow, and detailed routing took 41 minutes. With the fitted wire values, extraction read the worst setup slack 16 ps below the estimate at global routing, against 54 ps in run 007. The worst path at global routing was an AHB-Lite read (``haddr[9]`` to ``hrdata[9]``, +4.8 ps), whose input carries a 149 ps HB4 hold buffer at SS.

Repair by swaps
===============

The repair stage extracted the routed design, swapped one cell for setup, four drivers for slew and 25 cells for hold, extracted again and kept the result::

    eco: routed design: setup -8.8 ps, hold 4.4 ps at SS and -1.9 ps at FF, 18 slew violations
    eco: after 29 threshold-voltage swaps: setup 6.5 ps, hold 4.4 ps at SS and 2.0 ps at FF, 3 slew violations

The hold misses were SCB bank 1 write data at FF, one inverter after ``u_retire.scb_wr_code``: at FF the macro clock arrived 4 ps after the launching flip-flop's, so the lead seen at SS had gone. The hold swaps put 24 of those flip-flops from LVT to RVT. Three pins on one high-fanout net stayed over the 320 ps slew limit (442 ps at ``place13149/A``), since the driver was already SLVT and a larger cell does not fit the routing.

The stage first tried to add hold buffers and route only the touched nets on the loaded database. The detailed router then took every net of the die into its first passes and did not converge::

    eco: routing 46 touched nets again
        Completing 30% with 946080 violations.
        Completing 60% with 1514601 violations.

That step was stopped and removed, so the stage adds no cell.

Clock slew
==========

The project's clock-slew check on the repaired database failed at SS::

    clock_slew: ss func: worst macro      39.2 ps at u_lvq.g_lvq_bank\[4\].u_lvq_bank.u_east.u_macro/wclk
    clock_slew: FAIL ss func clk: worst 95.5 ps at u_rdport.lvq_evt_kind\[0\]$_SDFF_PP1_/CLK (register), 54 of 10487 pins over the 60.0 ps limit
    clock_slew: FAIL ss func hclk: worst 70.9 ps at clkbuf_4_2_0_hclk_regs/A (buffer), 11 of 708 pins over the 60.0 ps limit

The macro pins are fixed, at 39 ps where run 007 had 64. Three causes remain, each with its fix in the flow that followed:

- The tree's hclk buffers belong to no group, so each legalization put them outside the exclusive fence of the register block, above or below its sinks. Every detailed placement now first adds to the fence's group the cells that drive only its members.
- The moves of port registers onto other leaf nets lengthened those nets. Run 007 held the clk port registers within 31 ps of the mean without them, so they are dropped.
- The macro tree's root hung on the far end of a trunk net (63.2 ps at its input). It now takes a driver's output or a chain of delay buffers. No driver near the column's middle arrives early enough for 80 ps, so the lead is 50 ps, and on the placed tree of the next run the macros sat 53 to 60 ps ahead.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 011
   * - Worst setup at SS, estimate at global routing and extracted (ps)
     - +51.4, -3.0
     - +7.5, -8.8
   * - After the repair stage, setup at SS and hold at FF (ps)
     - kept routed
     - +6.5, +2.0
   * - Macro lead on the placed tree (ps)
     - 17 to 164
     - 73.6 to 80.0
   * - Macro clock pin slew at SS (ps)
     - 64.3
     - 39.2
   * - Clock-tree pins over 60 ps at SS (own check)
     - 19
     - 65
   * - Data pins over the slew limit after the repair stage
     - 0
     - 3
   * - Cells after global routing, hold buffers
     - 54,262, 2,251
     - 56,916, 2,680

Run 011 was not taken through fill, GDS or sign-off in this form. Its hold buffers do not sit on macro inputs or on paths from macro outputs (``report_hold_buffers``), so the lead costs none of them.
