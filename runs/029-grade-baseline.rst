======================================================================
Run 029: the unchanged flow at 952 ps, to global routing
======================================================================

``make grt CPUS=0-7`` ran in a clone of commit a3f0459, which passes the ``clk`` period to the constraints and builds the layout at 952 ps for the 1.05 GHz grade. Synthesis kept 1000 ps, and its netlist and area report were byte for byte those of release 1.3 (run 026). Everything after it was release 1.3's flow::

    resized: setup at ss -87.1 ps (tns -1095.4), hold at ff -11.4 ps (tns -977.8), 53192 cells, 7315 um2, slvt 1.0%
    cts: setup at ss -55.3 ps (tns -517.6), hold at ff -3.7 ps (tns -34.1), 57735 cells, 7915 um2, slvt 1.9%
    grt: setup at ss 6.4 ps (tns 0.0), hold at ff 5.1 ps (tns 0.0), 58277 cells, 8002 um2, slvt 4.2%

Repair at placement stopped 107 ps short of its 20 ps margin, and every one of the 62 endpoints that it left starts at ``u_scb.fifo_head_q``. Global routing ended 44 ps short of its 50 ps margin after 17 minutes of repair, against 6 minutes in release 1.3. The global-route estimate reads about 33 ps high, so this layout would have missed setup at sign-off.

The worst path at placement runs from ``u_scb.fifo_head_q[2]`` at (48.7, 39.5) um to ``u_scb.window_head_q[1]`` at (49.3, 157.8) um. It spends 237 ps taking the head to about 200 multiplexer selects, which lie over 135 um of the east channel. It then reaches the compare at y 145 um and the release decision in the west channel at (14.2, 50.4) um, where the credit count and the head sequence number had been placed. From there it returns to the east channel and climbs 105 um to the window head. In all, it carries about 440 um of wire. Release 1.3's placement had the same spread, with the head window at y 139 to 221 um and the trailing queue at y 10 to 148 um, and it met 1000 ps only through repair at global routing.

Threshold voltage alone does not close it. On this run's placed database, two rounds of ``swap_paths_to_fastest`` on the paths within 40 ps of the margin swapped 189 cells and moved the worst slack from -87.1 to -74.5 ps, because most of the delay is wire. The registers of the loop were then fenced together (run 030).

.. list-table::
   :header-rows: 1

   * - Stage (ps at SS)
     - Release 1.3 at 1000 ps (run 026)
     - Run 029 at 952 ps
   * - Placement, after repair
     - +20.8
     - -87.1
   * - Clock tree, after repair
     - +18.7
     - -55.3
   * - Global routing, before repair
     - -92.1
     - -143.9
   * - Global routing, after repair
     - +50.0
     - +6.4
   * - SLVT share at global routing
     - 1.7%
     - 4.2%
