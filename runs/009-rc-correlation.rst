==========================
Run 009: RC correlation
==========================

The routed design of run 007 reads 54 ps worse on its worst setup path after extraction than the estimate at global routing predicts, and the repair on routed parasitics covers that with a 50 ps setup margin. This run measures the estimate against the OpenRCX extraction of the same cells, net by net and layer by layer, and fits new wire values for the estimate.

You run the comparison with ``scripts/rc_correlation.tcl`` in two steps on run 007's databases. The extract step extracts ``5_2_route.odb``, lists the 20 worst setup endpoints at SS and writes each routed net's resistance, capacitance, length per layer and via count. The estimate step opens ``5_1_grt.odb``, which holds its global-route guides, so ``estimate_parasitics -global_routing`` rebuilds the flow's own estimate (51.4 ps, as the stage logged). It then fits both sides per layer by least squares over the 8,794 routed signal nets of 10 um or more and writes ``reports/rc/rc_correlation_<values>.rpt``::

    FLOW_BUILD_DIR=<build> FLOW_THREADS=2 RC_STEP=extract openroad -no_init -exit scripts/rc_correlation.tcl
    FLOW_BUILD_DIR=<build> FLOW_THREADS=2 RC_STEP=estimate openroad -no_init -exit scripts/rc_correlation.tcl
    FLOW_BUILD_DIR=<build> FLOW_THREADS=2 RC_STEP=estimate RC_LAYER_FILE=flow/lib/layer_rc.tcl openroad -no_init -exit scripts/rc_correlation.tcl

On two threads the extract step takes 1 min 39 s and each estimate step 1 min 5 s.

Cause
=====

The layer values of the platform were fitted on other designs. On this design they put too much resistance on M2 and M3 and too little capacitance on every layer, most of all on M7 and M5, where the long buses run. A separate fit with the via counts as further unknowns gives via resistances within 4% of ``set_layer_rc -via``, so the vias are not part of the error. The guides are 11% longer than the routed wires in all, and global routing puts more wire on M2 and less on M4 than the router does.

Per-layer resistance (kohm/um) and capacitance (fF/um) are given below. Extracted values are fitted on the routed lengths of the signal nets, and the routed and guide lengths are totals over the same nets.

.. list-table::
   :header-rows: 1

   * - Layer
     - R platform
     - R extracted
     - C platform
     - C extracted
     - Routed (um)
     - Guides (um)
     - Misfit
   * - M2
     - 4.623e-2
     - 3.237e-2
     - 0.1845
     - 0.1962
     - 36,983
     - 68,182
     - layer value, guide layer assignment
   * - M3
     - 3.633e-2
     - 3.143e-2
     - 0.1540
     - 0.1699
     - 132,413
     - 150,169
     - layer value
   * - M4
     - 2.031e-2
     - 1.847e-2
     - 0.1894
     - 0.1972
     - 44,174
     - 33,448
     - layer value, guide layer assignment
   * - M5
     - 1.930e-2
     - 1.901e-2
     - 0.1716
     - 0.1890
     - 98,049
     - 100,245
     - capacitance
   * - M6
     - 1.186e-2
     - 1.205e-2
     - 0.1761
     - 0.1791
     - 34,527
     - 36,083
     - none
   * - M7
     - 1.253e-2
     - 1.255e-2
     - 0.1470
     - 0.1902
     - 43,627
     - 44,184
     - capacitance

Each net's error is split in the report into three shares of the extracted value: the layer values (platform against the fit), the route (the estimate against the platform values on the routed lengths) and what the fit leaves on the net. For resistance the rest is nil, because resistance follows the geometry. For capacitance it is the coupling of the net's own neighbours above or below the layer average. Couplings make up 50 to 80% of a long net's capacitance here, so this scatter is the largest share on the dense M3 nets of the SCB head loop.

.. list-table:: Platform values, error of the estimate at global routing (%)
   :header-rows: 1

   * - Net
     - Kind
     - Length (um)
     - R
     - R layer
     - R route
     - C
     - C layer
     - C route
     - C coupling
   * - net7659
     - path
     - 125.1
     - +14.1
     - +13.6
     - +0.1
     - -20.6
     - -7.1
     - +1.3
     - -14.8
   * - net7699
     - path
     - 105.9
     - +7.4
     - +7.8
     - -0.4
     - -19.5
     - -9.1
     - +0.9
     - -11.4
   * - net7677
     - path
     - 137.8
     - -7.2
     - +7.3
     - -14.3
     - -11.4
     - -5.9
     - +1.0
     - -6.4
   * - net11986
     - path
     - 128.0
     - +0.1
     - +3.1
     - -2.9
     - -29.5
     - -10.3
     - +0.9
     - -20.1
   * - net11226
     - bus
     - 196.5
     - -6.0
     - +11.8
     - -17.9
     - -3.9
     - -7.0
     - +2.1
     - +1.0
   * - _21291_
     - bus
     - 177.1
     - +1.4
     - +0.5
     - +1.1
     - +3.8
     - -18.2
     - +0.1
     - +21.9
   * - clknet_1_1_1_clk_regs
     - clock
     - 105.4
     - +7.5
     - +2.6
     - +5.2
     - +38.9
     - -10.3
     - +1.0
     - +48.2

The slack error is larger than the totals suggest. On the worst path (``u_scb.window_head_q[0]`` to ``u_scb.fifo_head_q[6]``) the estimate reads 62.1 ps and extraction -3.0 ps. Most of the 65 ps sits in the wire delays to single sinks of two long nets: 50.4 ps against 73.0 ps from ``place7660`` to ``_75384_/A2`` on ``net7659``, and 31.5 ps against 41.6 ps to ``_51700_/C`` on ``net7699``. Both nets carry 74 to 82% coupling on M3, and their totals differ by far less than these delays.

Fix
===

``flow/lib/layer_rc.tcl`` sets M2 to M7 to the extracted fit and sets ``set_wire_rc`` to a fit of the placement estimate against extraction over the same signal nets and over the 878 clock nets. M1 and the vias keep the platform values. To use it, add one line to ``set_layer_parasitics`` in ``flow/lib/libs.tcl``, after the source of ``setRC.tcl``::

    source flow/lib/layer_rc.tcl

Add the file to ``LIBRARY`` in the Makefile too, so that the stages are redone when it changes. Note that ``set_wire_rc -clock -layer M5`` in the clock stage replaces the clock values of this file during tree building. With the new M5 values that line gives 1.9e-2 kohm/um and 0.189 fF/um, where the clock nets fit 4.5e-2 and 0.159, so it should be dropped when the file goes in.

Re-estimated on the same guides, the mean error of the worst-path nets falls within 5% for resistance and 1% for capacitance. The spread of about 10% per net that is left is coupling and route, which layer values cannot reach. Clock nets get worse in capacitance, because the guides put about twice the routed M2 length on them.

.. list-table:: Error of the estimate against extraction (%), mean and rms over each group
   :header-rows: 1

   * - Group
     - Nets
     - R platform
     - R fitted
     - C platform
     - C fitted
     - C placement, platform
     - C placement, fitted
   * - Worst-path signal nets
     - 29
     - +6.5 / 11.9
     - -4.5 / 10.7
     - -9.1 / 11.8
     - -0.9 / 9.9
     - -11.0 / 15.8
     - +0.4 / 12.8
   * - Buses (100 um or more)
     - 827
     - +2.7 / 5.7
     - -3.2 / 7.9
     - -8.1 / 17.7
     - +4.3 / 17.3
     - -9.9 / 20.5
     - +1.6 / 20.3
   * - Clock nets
     - 878
     - +24.1 / 25.6
     - +10.7 / 12.8
     - +17.3 / 24.1
     - +26.9 / 32.5
     - -3.2 / 13.9
     - +8.7 / 17.8
   * - Signal nets (10 um or more)
     - 8,794
     - +6.5 / 12.1
     - -4.9 / 11.3
     - -1.7 / 19.1
     - +7.0 / 21.2
     - -8.6 / 18.6
     - +3.1 / 18.8

.. list-table:: Error of the estimate at global routing on single nets (%)
   :header-rows: 1

   * - Net
     - R platform
     - R fitted
     - C platform
     - C fitted
   * - net7659
     - +14.1
     - -0.1
     - -20.6
     - -13.4
   * - net7699
     - +7.4
     - -0.8
     - -19.5
     - -10.3
   * - net7677
     - -7.2
     - -14.8
     - -11.4
     - -5.4
   * - net9902
     - -7.0
     - -21.1
     - -7.4
     - +0.6
   * - net11986
     - +0.1
     - -3.6
     - -29.5
     - -19.2
   * - net11226 (bus)
     - -6.0
     - -22.2
     - -3.9
     - +3.6
   * - net8448 (bus)
     - +5.1
     - +1.7
     - -2.9
     - +6.8
   * - clknet_1_0_0_clk_regs
     - +15.2
     - +13.1
     - +2.5
     - +12.3

The worst slack error at SS shrinks by a third::

    estimate platform: setup at ss 51.4 ps (tns 0.0), hold at ff 7.1 ps (tns 0.0), 54262 cells, 7545 um2, slvt 1.3%
    estimate layer_rc: setup at ss 32.7 ps (tns 0.0), hold at ff 7.6 ps (tns 0.0), 54262 cells, 7545 um2, slvt 1.3%
    worst slack at ss: estimate 32.7 ps, extracted -3.0 ps, error +35.7 ps

.. list-table:: Slack error at SS, estimate at global routing against extraction (ps)
   :header-rows: 1

   * - Endpoints
     - Platform values
     - Fitted values
   * - Worst slack of the design
     - +54.4
     - +35.7
   * - Mean over the 20 worst extracted endpoints
     - +43.6
     - +31.3
   * - Largest, ``u_scb.fifo_head_q[6]``
     - +61.1
     - +51.2
   * - ``u_scb.head_seq_q[0]``
     - +38.2
     - +22.0
   * - ``u_regs.hrdata[11]``
     - +28.1
     - +7.8

Margins
=======

The setup margin of the repair on routed parasitics should stay at 50 ps. With the fitted values the estimate reads 19 ps of the gap itself, but the SCB head loop still reads up to 51 ps better than extraction, and that error lies in the sink delays of its coupled M3 nets. The placement margin of 20 ps can stay too, because the fitted ``set_wire_rc`` values move the mean capacitance of the worst-path nets from -11% to 0%, while their spread of 13% per net remains.

Not checked
===========

Here the new values were only re-estimated on run 007's guides. Run 011 then used them in every stage, and its extraction read the worst setup slack 16 ps below the estimate at global routing, against 54 ps in run 007. The fit and the slack comparison are at SS only. The per-sink wire delays were compared on the worst path with platform values only, and not after the fit. Neither the 29 worst-path nets nor the 20 endpoints were kept out of the fit, so the agreement on them is not an independent test. The bus group is every signal net of 100 um or more, not the buses of the bus plan one by one.
