====================================================================
Run 037: the handshake change resynthesized, stopped at global route
====================================================================

The configuration and status handshakes were changed in the RTL (commit 17f1ab9): their ``clk`` side is reset by ``hresetn`` alone and keeps running while ``rst_n`` is low, and an arming copied during ``rst_n`` waits in a new register until the reset ends. ``make signoff CPUS=7-14 SIGNOFF_ARGS=--record`` ran in a clean clone, first of that commit and then of 6f34a5d.

The first attempt stopped at the floorplan. Synthesis had mapped the whole flat netlist afresh, and the derived outline no longer matched the frozen one::

    synth_report: cells 47937
    synth_report: stdcell_area_um2 6143.939
    floorplan: derived core 63.936 x 319.950 um, frozen core 63.936 x 319.140 um, 52.14% of it used
    Error: floorplan.tcl, 50 floorplan: the synthesized area gives another outline than the frozen one

The change itself adds one register and a few gates. Two partial versions of it, synthesized for comparison, gave 6,184.6 um2 (the handshake resets alone) and 6,136.2 um2 (the arming register alone), against 6,117.5 um2 for release 1.5. ABC maps the flat netlist as one, so any change moves the whole mapping.

Commit 6f34a5d let the floorplan go on at 52.14%, to judge the layout. The SCB release loop came out much worse than in release 1.5 at every stage (1.5's figures from run 030, both at 952 ps)::

    resized: setup at ss 0.4 ps (tns 0.0), hold at ff -12.2 ps (tns -1039.6), 54573 cells, 7479 um2, slvt 6.6%
    cts: setup at ss -22.6 ps (tns -75.2), hold at ff -13.3 ps (tns -129.6), 58870 cells, 8056 um2, slvt 6.9%
    grt: setup at ss -27.3 ps (tns -140.1), hold at ff 6.0 ps (tns 0.0), 59619 cells, 8173 um2, slvt 7.4%

.. list-table::
   :header-rows: 1

   * - Stage, setup at SS at 952 ps
     - Release 1.5 (run 030)
     - Run 037
   * - Resized
     - +36.7
     - +0.4
   * - Clock tree
     - +3.0
     - -22.6
   * - Global route
     - +50.2
     - -27.3

Global routing had no overflow, but with the estimate about 33 ps optimistic the routed design would have missed setup at 952 ps and probably at 1000 ps too, so detailed routing was stopped. The worst path at global routing, read afresh, runs from ``u_scb.fifo_head_q[9]`` to ``u_scb.credit_q[0]`` (-80.5 ps before repair). The loop's registers sit in their fence at y = 144 um, but the new mapping merged the loop logic with the trailing queue's head selection and the credit return: the path passes four gates beside SCB bank 0 at y = 35 um, comes back through a 145 ps XOR2 on a long wire, and goes on to gates beside the credit station at y = 234 um before it reaches ``credit_q``. The six buffers that take ``fifo_head_q`` to its loads alone cost about 200 ps.

The fix keeps the netlist of the freeze. Synthesis maps the configuration bridge as it was before the change, which gives release 1.5's netlist byte for byte, and a netlist edit makes the change (commit f851c9f, run 038). The edit adds six cells and changes nine, for 47,526 cells and 6,118.2 um2, 52.01% of the frozen outline, and the outline checks are strict again. All twelve bench runs pass in gate simulation of the edited netlist, from three random starts and from all ones.
