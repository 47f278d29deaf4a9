=======================================================================
Run 038: the handshake change on the freeze netlist, from a clean clone
=======================================================================

``make signoff CPUS=7-14 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit f851c9f with ``build/`` empty. Synthesis mapped the configuration bridge as it was before the change, which gave release 1.5's netlist byte for byte, and the netlist edit made the change::

    rst_crossing: handshake flops reset by _33608_
    rst_crossing: 6 cells added, 9 changed, written to build/flow/synth/donkey_chk.eco.v
    synth_report: cells 47526
    synth_report: stdcell_area_um2 6118.191
    floorplan: derived core 63.936 x 319.140 um, frozen core 63.936 x 319.140 um, 52.01% of it used

The six added cells and the changed ones moved global placement, so the layout is not release 1.5's, though close to it in quality::

    resized: setup at ss 20.5 ps (tns 0.0), hold at ff -14.9 ps (tns -838.0), 53345 cells, 7374 um2, slvt 5.0%
    cts: setup at ss 10.9 ps (tns 0.0), hold at ff -2.1 ps (tns -13.5), 57541 cells, 7940 um2, slvt 6.0%
    grt: setup at ss 43.4 ps (tns 0.0), hold at ff 10.0 ps (tns 0.0), 58053 cells, 8018 um2, slvt 6.5%
    eco: routed design: setup -18.0 ps, hold 21.3 ps at SS and 0.3 ps at FF, 1 slew violations
    eco: after 72 threshold-voltage swaps: setup -4.6 ps, hold 21.3 ps at SS and 5.1 ps at FF, 0 slew violations

Sign-off proved the final netlist equal to the RTL (``rtl``) and to the edited synthesized netlist (``equiv``), and the bench passed on the RTL and in gate simulation of both netlists, with the new reset cases. Neither configuration signed off::

    FAIL  electrical   7 of 13 items passed
            fail capacitance/func/SS: 1 pins over; worst _45494_/Y 24.02 fF (at most 23.04)
    SIGNOFF FAIL donkey_chk (not signed off): 27 passed; failed: electrical
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.004593 ns (at least 0), u_scb.window_head_q[0]$_SDFFE_PN1P_/QN to u_scb.window_claim_q[0]$_SDFF_PN0_/D

Of the own checks, all passed but two. ``clock-slew`` found two clock pins over the 60 ps limit at SS, at the west cell of one of the log unit's clock gates::

    clock_slew: FAIL donkey_chk ss func clk: worst 63.1 ps at u_log.u_b_icg.u_cell_west/CLK (gate), 2 of 10450 pins over the 60.0 ps limit

``latency-fails`` failed because its expected messages name exact cycles: with the handshakes running through ``rst_n``, the bench's first configuration, and so its workload, came 4 cycles later, and the late copies failed on ``trail_lv value 0 in cycle 112, expected in cycle 110`` instead of cycles 108 and 106. Commit f02d31e moves the expected messages, and the check then passed on this build.

The capacitance miss is one AOI21x1 that drives a two-pin net of about 85 um, from the east channel beside SCB bank 0 (y = 55 um) to a buffer at y = 132 um. The net is under the 100 um at which global routing repairs against its wide margin, and extraction read 4% over the cell's 23.04 fF limit. The swap stage cannot mend it, because every flavour of the cell has the same limit.

The grade's setup miss ends at the head window's claim count, ``u_scb.window_claim_q``, which was placed at y = 247 to 255 um, 100 um north of the loop's fence, on another branch of the clock tree. Its clock arrived 51 ps before the launching head register's. The claim count takes the release decision back in the same cycle, like the fenced registers, so commit 4770d72 fences it with them (run 039).

.. list-table::
   :header-rows: 1

   * - Figure (ps unless stated)
     - Release 1.5 (run 035)
     - Run 038
   * - Setup at SS, 1.0 GHz
     - +56.2
     - +43.4
   * - Setup at SS, 1.05 GHz
     - +25.1
     - -4.6
   * - Hold at SS, FF
     - +18.9, +5.0
     - +21.3, +5.1
   * - Threshold-voltage swaps in the swap stage
     - 27
     - 72
   * - Placed cells, cell area
     - 57,972, 8,002.5 um2
     - 58,053, 8,018.2 um2
   * - Power at TT, 1.0 GHz (estimate)
     - 161.2 mW
     - 162.1 mW
   * - Port registers about the mean arrival
     - 36.5
     - 41.7
