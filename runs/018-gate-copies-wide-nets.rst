===================================================
Run 018: clock gate copies and wide-net slew repair
===================================================

This run tried the two fixes for run 015's remaining misses on run 015's own placement. It ran the clock, global-routing, detailed-routing, ECO and final stages of commit 8485305 in a scratch folder, from run 015's ``3_place.odb`` (whose inputs that commit leaves unchanged), with seven threads for detailed routing and eight before it. Commit 8485305 adds two changes:

- Clock gates whose registers lie beside the macro column on both sides get a copy on the far side before the trees are built (``split_gates_at_column``). The copy shares the gate's clock, enable and test enable and clocks the far side's registers.
- Global routing repairs nets of 20 loads or more against a 40% slew margin, after the ordinary repair at 20% (``repair_wide_nets``).

Why the wide nets
=================

Run 015's global-routing database and its final database were read side by side at SS, for the 594 signal nets of 25 loads or more: the estimate from global routing against the extracted SPEF. The wire capacitance agreed (extraction was 13% lower at the median), but the slew at the far loads did not. The select net that broke the limit, as ``report_dcalc`` read its driver::

    net        loads  bbox (um)   slew at grt  extracted  ratio
    net13250   100    7.8 x 26.2  235.5 ps     322.7 ps   1.37
    net14727    33   17.5 x 68.0  218.5        291.8      1.34
    net11986    35   41.6 x 20.2  232.2        282.2      1.22
    net10062    44   24.7 x 41.6  205.1        273.4      1.33
    net14651    28   15.5 x 64.0  154.6        226.5      1.47

    grt:        Pi model C2=4.947 Rpi=0.827 C1=67.525, Ceff=32.937
    extracted:  Pi model C2=5.100 Rpi=1.559 C1=65.553, Ceff=13.748

The detailed router built net13250 on M2 (38 um) and M3 (46 um) with 101 V1, 208 V2 and 35 V3 vias, one via stack to each load, where global routing's estimate assumed the gcells' layers. The driver's resistance doubled while the capacitance stayed, so the slew at the far loads rose by a third. The median ratio over all 594 nets was 1.11, so only the wide nets need more margin: 320 ps x 0.6 = 192 ps, and the worst ratio seen (1.47) takes that to 282 ps.

Global routing then read::

    repair_wide_nets: 734 nets of 20 loads or more, worst slew 250.2 ps before, 18 buffers added
    repair_wide_nets: worst slew 191.8 ps after rerouting
    grt: setup at ss 50.0 ps (tns 0.0), hold at ff 9.8 ps (tns 0.0), 57339 cells, 7871 um2, slvt 1.6%

After routing and extraction, the worst slew of any net of 20 loads or more was 276.1 ps at SS (net14727, 33 loads, 214.1 ps at global routing), and the select net of run 015 drove 43 loads and read 125.3 ps, against 100 loads and 322.7 ps. The ECO stage found no slew violation on the routed design.

Clock gates
===========

Three gates were copied::

    split_gates_at_column: u_log.u_a_icg.u_cell_east takes 50 of u_log.u_a_icg.u_cell's east registers at 47.6 158.9
    split_gates_at_column: u_log.u_b_icg.u_cell_east takes 61 of u_log.u_b_icg.u_cell's east registers at 50.3 151.2
    split_gates_at_column: u_rdport.u_event_gate.u_cell_east takes 133 of u_rdport.u_event_gate.u_cell's east registers at 54.8 241.5

At global routing, no gated clock net had pins on both sides of the column any more; in run 015, two read-port event nets and three log nets had. The clock nets that still cross are the register tree's own (``clk_regs``, ``clknet_1_0_1_clk_regs``, ``clknet_1_1_1_clk_regs``) and three wire repeaters of it, which also crossed in runs 015 and 016 within the limit.

Result
======

Detailed routing ended with no violation after 46 minutes. The ECO stage read setup -10.1 ps at SS on the extracted design and made one threshold-voltage swap, which gave +8.7 ps; hold +3.3 ps at FF. The project's clock-slew check passed at TT (52.6 ps at worst) and FF (50.9 ps), but failed at SS in both modes, on the east event tree's root net::

    clock_slew: ss func:   over clkbuf_4_11_0_u_rdport.event_clk_east/A            buffer     65.3 ps
    clock_slew: FAIL ss func clk: worst 65.4 ps at clkbuf_4_10_0_u_rdport.event_clk_east/A (buffer), 16 of 10473 pins over the 60.0 ps limit

The tree builder gave the copy's 133 registers one root that drives 16 leaf buffers over about 15 x 29 um, and the clock stage had made every gated root a BUFx12f. Global routing's estimate already read 67.0 ps there. The same database with that root as a BUFx24 reads 50.6 ps by the estimate, so commit bd212e0 keeps a gated root that drives more than 8 buffers a BUFx24. Signoff was not run on this build.
