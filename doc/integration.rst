============================
donkey-chk integration notes
============================

donkey-chk is the retirement checker of one redundant core pair, a flat ASAP7 block that runs at 1.0 GHz, and at 1.05 GHz in its faster speed grade. It sits in a tall strip between the two cores: the leading core meets its west edge, the trailing core its east edge, the L2 slice and the recovery controller its north edge, and the clocks, resets, scan and the AHB-Lite register bus enter at the south edge. These notes give you what you need to place, power, clock and time the block in the chip. The behaviour at the ports is defined in the interface document (*donkey-chk interface*), and the plan behind it in the specification (*donkey-chk specification*).

Both grades use the same layout and GDS and differ only in the ``clk`` period that they are timed at. Each grade has its own assembly SDC files and its own port timing table, which are named in the sections below.

The hand-off folder is built by ``make handoff`` from the final database. Its ``MANIFEST`` lists every file with its size and SHA-256, and it is written only after the view check has passed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``donkey_chk.gds``
     - layout with metal fill, streamed with the platform's layer map
   * - ``donkey_chk.lef``
     - abstract: outline, signal pins, supply pins on M8 and M9, obstructions on M1 to M7
   * - ``donkey_chk_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the functional mode at each corner, for both grades
   * - ``donkey_chk.v``
     - netlist without taps, fill and other physical-only cells
   * - ``donkey_chk_pg.v``
     - netlist with every cell and the supply connections, for LVS at the top
   * - ``donkey_chk_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - extracted parasitics
   * - ``donkey_chk_func.sdc``, ``donkey_chk_shift.sdc``
     - constraints of the functional and the scan shift mode at 1.0 GHz, written for chip assembly
   * - ``donkey_chk_1050_func.sdc``, ``donkey_chk_1050_shift.sdc``
     - the same for the 1.05 GHz grade
   * - ``pins_west.txt``, ``pins_east.txt``, ``pins_north.txt``, ``pins_south.txt``
     - pin orders that the flow places the pins from
   * - ``bus_plan.rst``
     - the bus plan (*donkey-chk bus plan*)
   * - ``integration.rst``, ``integration_pins.rst``, ``integration_ports.rst``, ``integration_spares.rst``
     - these notes, their pin tables, the port timing tables of both grades and the table of spare clusters
   * - ``check_views.txt``
     - report of the view check

Outline and pins
================

The die is 68.256 um wide and 323.460 um tall, with its origin at the south-west corner. The core is inset by 2.16 um on every side (63.936 x 319.140 um). The sixteen ``fakeregfile_128x64`` macros form one column in the middle of the strip.

Every signal pin is a rectangle 0.24 um deep at the die boundary, drawn at the layer's minimum width. Neighbouring pins alternate between two layers, with a pin every 0.384 um on each layer, snapped to its tracks. The pin order files list the pins of each edge in order, each with its layer and the end of the edge that its group is packed against. The positions of every pin are in the tables at the end of these notes.

.. list-table::
   :header-rows: 1
   :widths: 10 34 10 12 34

   * - Edge
     - Ports
     - Pins
     - Layers
     - Placement
   * - West
     - ``lead_ld_*``, ``lead_br_*``, ``lead_st_*`` and the three leading readies
     - 567
     - M4, M6
     - packed against the south end, y 2.364 to 111.036 um
   * - East
     - ``trail_st_*``
     - 239
     - M4, M6
     - packed against the south end, y 2.364 to 48.060 um
   * - East
     - ``trail_ld_*``, ``trail_lv_*``, ``trail_br_*``
     - 333
     - M4, M6
     - packed against the north end, y 257.388 to 321.132 um
   * - North
     - ``l2_*``, ``fault``
     - 242
     - M5, M7
     - centred, x 11.004 to 57.296 um
   * - South
     - clocks, resets, scan, test and AHB-Lite
     - 108
     - M5, M7
     - centred, x 23.868 to 44.432 um

The trailing core is the leading core mirrored, so its store port meets the south end of the east edge and its replay port the north end.

The abstract covers M1 to M7 over the whole block, because the block routes its signals on those layers. M8 and M9 carry nothing but the supply pins, so you can route over the block on M8 and M9 between them.

Power
=====

The block has one supply, ``VDD`` (0.7 V nominal), and its ground ``VSS``. Both are pins on M8 and on M9, laid out as a grid of 1.6 um straps on a 10.8 um pitch. Each ``VSS`` strap lies 3.2 um before the ``VDD`` strap of its pair.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Direction
     - Straps
     - Strap centres (um)
     - Extent (um)
   * - ``VSS``
     - M9
     - vertical
     - 6
     - x = 4.32 + 10.8 k, k = 0 to 5
     - y 2.151 to 321.309
   * - ``VDD``
     - M9
     - vertical
     - 6
     - x = 7.52 + 10.8 k, k = 0 to 5
     - y 2.151 to 321.520
   * - ``VSS``
     - M8
     - horizontal
     - 30
     - y = 4.32 + 10.8 k, k = 0 to 29
     - x 3.520 to 60.752
   * - ``VDD``
     - M8
     - horizontal
     - 30
     - y = 7.52 + 10.8 k, k = 0 to 29
     - x 6.720 to 62.320

Below them the block's own grid runs M1 and M2 rails, M5 and M6 straps, and M7 straps on the same 10.8 um pitch, which carry the current down to the cells and to the macros' M4 supply pins. M7 holds only these coarse straps, so that it stays open for the buses.

Your grid connects to the block on the same 10.8 um pitch. Align your M9 straps with the block's M9 pins and run them over the pins, which connects them by overlap along the whole length of the strip. Your M8 straps from the cores can meet the M8 pins at the same y positions. The M8 pins stop short of the die edges (``VSS`` 3.52 um from the west edge, ``VDD`` 6.72 um), and the space between is free on M8, so extend your straps over it onto the pins.

The sign-off runs of the routed design give a static drop of 1.46% at TT with 161.3 mW at 1.0 GHz, and 1.51% with 167.7 mW in the 1.05 GHz grade (run 044), with each macro counted at 2 mW as the specification sets (section *Power*). These figures are estimates.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Serves
     - Mean arrival at SS at the port registers' clock pins in run 044 (ps)
   * - ``clk``
     - 1.000 ns, 0.952 ns in the 1.05 GHz grade
     - everything except the register block
     - 375.3
   * - ``hclk``
     - 1.876 ns
     - the register block (AHB-Lite subordinate)
     - 229.3

The 1.05 GHz grade shortens only the ``clk`` period. ``hclk`` stays at 1.876 ns in both grades. The two clocks are asynchronous to each other, and every crossing goes through a synchronizer inside the block. The data of each crossing is bounded to one ``clk`` period, so the bound is 1.000 ns or 0.952 ns with the grade. The ``clk`` tree is balanced so that the port registers at both ends of the strip sit near its mean arrival (within 36.1 ps at SS in run 044). The macros have trees of their own, fed from the register tree, and are clocked about 50 ps ahead of the mean (each within 2.5 ps of that aim at the clock stage in run 044), so their clock pins lie below the register insertion above. The clock-path slew limit is 60 ps in both modes. The port budgets below count from the mean arrival at the port registers, so the registers of yours that talk to the block must be clocked near that arrival, or the difference must come out of the budgets.

Both resets are active low and used synchronously, so both clocks must run while a reset is low.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every queue, pointer and pipeline, the fault and freeze state and the correctable-error counts. It keeps the count of credits that the L2 holds and the error log.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - every register of the register block, the readable error log and, through a synchronizer into ``clk``, the log unit
   * - ``l2_link_rst_n``
     - 2 ``clk`` cycles
     - the count of credits that the L2 holds

``rst_n`` may be asserted and released at any time, because it enters a synchronizer. ``hresetn`` must be released on an ``hclk`` edge, as AHB-Lite requires. The reset table in the specification (section *Clocks, resets and test*, *Resets*) gives the full effect of each reset.

``l2_link_rst_n`` resets the link to the L2 slice and is asserted together with the L2 slice's own reset. It must be low only while ``rst_n`` is low, for at least 2 cycles, starting no earlier than 4 cycles after ``rst_n`` falls and ending at least 4 cycles before ``rst_n`` rises. A shorter or earlier pulse can let a store that the block has already taken reach a freshly reset L2. The rule is derived in the specification, section *Credits*, *L2 link*.

At power-on, start both clocks, hold ``rst_n`` and ``hresetn`` low for at least their minimum lengths, and place an ``l2_link_rst_n`` pulse inside ``rst_n`` by the rule above. The count of credits that the L2 holds has no other reset, so the pulse is needed at every power-on and after every scan test. The trailing core's branch-outcome buffer must be reset by the same ``rst_n``. After ``rst_n`` rises, the leading readies stay low until the block has been configured, within 40 ``clk`` cycles with ``hclk`` running and ``hresetn`` high. The register block keeps working while ``rst_n`` is low, so recovery software can change the enables and limits during the reset: every write made at least 24 ``clk`` cycles before ``rst_n`` rises is in the configuration that the block takes after it.

Port timing
===========

Every input is captured in a register next to its pin and every output is driven from a register next to its pin, so no path runs from an input to an output. The block assumes the budgets below for the logic outside it, counted from the mean clock arrival at its registers. An input budget is the part of the cycle that the outside takes before the pin, and an output budget the part that it takes after the pin.

The first table below gives the slacks at 1.0 GHz and the second those of the 1.05 GHz grade. Both are measured on the same layout with the same budgets.

.. include:: integration_ports.rst

The slacks are measured in sessions that load one corner each, as the timing models are written, with ideal drivers and no load at the pins. Your driver's delay and your wire's load come out of them. Every port keeps positive hold slack at FF there, the east-edge inputs the least (2.8 ps). The minimum input and output delay is 0, so hold is met at the top if your paths to and from the block are no faster than a register next to the pin. ``rst_n`` is bounded to one ``clk`` period (1.000 ns, or 0.952 ns in the 1.05 GHz grade) from the pin to its synchronizer and its hold is not timed. The scan ports have a 400 ps budget in the functional mode, although they carry no data there.

A ``*_ready`` output that is high in cycle c permits up to two operations in cycle c+1, whatever ``ready`` shows in cycle c+1. A sender therefore registers ``ready`` and gates its ``valid`` with the registered copy, which fits the budget on both sides. This applies to ``lead_ld_ready``, ``lead_br_ready``, ``lead_st_ready``, ``trail_ld_ready`` and ``trail_st_ready`` (*donkey-chk interface*, section *Operation*, *Ready and valid*).

Two output streams are pushed against credits instead of a ready. Each bit of ``trail_br_credit`` or ``l2_credit`` that is high in a cycle returns one credit.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 50

   * - Link
     - Credits at reset
     - Full rate needs
     - Rules
   * - Branch outcomes to the trailing core
     - ``BOQ_CREDITS``, default 16
     - 2 x (5 + t\ :sub:`b`)
     - t\ :sub:`b` is the cycles from an outcome to its returned credit, so the default serves a core with t\ :sub:`b` up to 3. The core's buffer is reset with ``rst_n``, and ``trail_br_credit`` is ignored while ``rst_n`` is low.
   * - Stores to the L2 slice
     - ``L2_CREDITS``, default 16
     - 2 x (5 + t)
     - t is the cycles from a store to its returned credit, so the default serves an L2 with t up to 3. ``l2_credit`` is counted in every cycle, also while ``rst_n`` is low, and the block keeps the count of credits that the L2 holds across ``rst_n`` and ``hresetn``.

Scan
====

Every flip-flop of the block is a scan flip-flop, stitched into four chains by location after placement. Each chain starts and ends at the south edge, and no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Input
     - Output
   * - 0
     - ``clk``
     - 2,510
     - ``scan_in[0]``
     - ``scan_out[0]``
   * - 1
     - ``clk``
     - 2,510
     - ``scan_in[1]``
     - ``scan_out[1]``
   * - 2
     - ``clk``
     - 2,510
     - ``scan_in[2]``
     - ``scan_out[2]``
   * - 3
     - ``hclk``
     - 517
     - ``scan_in[3]``
     - ``scan_out[3]``

``scan_en`` high selects the scan input of every flip-flop and enables every clock gate, so the chains shift on the rising edge of their clock. ``test_mode`` high takes each reset synchronizer's raw input in place of its synchronized output, so that the tester controls the resets during capture. Both are 0 in functional use.

The shift mode is timed at 100 MHz on both clocks, with a 3 ns budget on every port. While it shifts, the tester holds ``scan_en`` and ``test_mode`` high and ``rst_n`` and ``hresetn`` high (inactive). In test mode ``rst_n`` bypasses its synchronizer, and with a 3 ns input delay that path cannot meet the bound of one ``clk`` period on the reset, so the shift mode is timed only with both resets held inactive. After scan, reset the block with ``rst_n`` and an ``l2_link_rst_n`` pulse as at power-on, because shifting leaves the held credit count undefined.

Timing models
=============

The models describe the functional mode at three corners. Each is written from a session that has that corner alone loaded, with the block's routed netlist and its extracted parasitics. A model holds no clock period, so one model per corner serves both grades. It is written at 1.000 ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - Voltage
     - Temperature
     - Model
   * - SS
     - 0.63 V
     - 100 C
     - ``donkey_chk_ss.lib``
   * - TT
     - 0.70 V
     - 25 C
     - ``donkey_chk_tt.lib``
   * - FF
     - 0.77 V
     - 0 C
     - ``donkey_chk_ff.lib``

Each model holds, for every port, the setup and hold of the inputs and the clock-to-output of the outputs against ``clk`` or ``hclk``, with the clock insertion included. Output delays are tables over the load at the pin from 1.44 to 92.16 fF, and input capacitances are the block's own wire and pins. The block's constraints assume a BUFx4 driver on each input and a load of 3 to 10 fF on each port. Those assumptions are left out of the models and of the hand-off SDC, so that your own drivers and wires take their place. The test controls ``scan_en`` and ``test_mode`` are held at 0 in this mode, and the AHB-Lite inputs that the register block does not read (``hburst``, ``hprot``, ``hmastlock``, ``htrans[0]`` and ``hwdata[30:17]``) have no arcs. ``rst_n`` has a setup arc only.

The parasitics come from the platform's one set of extraction rules, so the three SPEF files are the same extraction. The SDC files give the clocks, the port delays and the exceptions of each mode as the block is signed off. Their port delays refer to the block's mean clock arrival through a register clock pin inside the block (``-reference_pin``), so they can be read only with the netlist, when you time the block flat in the chip. With the models, the arcs already carry that timing.

Use ``donkey_chk_func.sdc`` and ``donkey_chk_shift.sdc`` for the chip at 1.0 GHz, and ``donkey_chk_1050_func.sdc`` and ``donkey_chk_1050_shift.sdc`` for the 1.05 GHz grade. The two pairs differ only in the ``clk`` period and in the bounds on ``rst_n`` and on the crossings, which follow it. The tool writes the grade's period and bounds as 952.0001 ps, which is its rounding of 952 ps.

The ``fakeregfile_128x64`` macros have a typical view only. Every corner uses it, with a derate of 10% on the macro instances in place of the 5% on the rest of the block. Every figure at SS and FF that includes paths through the macros is therefore an estimate. The port arcs start or end at registers next to the pins, so the models' arcs do not pass through the macros, but the block's own slacks at SS and FF below do.

Spare cells
===========

The base layers hold 30 clusters of spare cells for a fix after hand-off that changes only metal and via layers. Each cluster holds two ``NAND2x1``, two ``NOR2x1``, two ``INVx2``, one ``BUFx12f``, one ``HB4xp67`` hold delay cell, one ``XOR2x1``, one ``AO21x1``, one ``OA21x2`` and two ``SDFHx1`` scan flip-flops, with a ``TIELOx1`` and a ``TIEHIx1`` that hold every input. The NOR2 inputs are tied high and every other input low, so the spare flip-flops' clocks are held low. Every spare output is open. The spares are fixed instances named ``spare_CLUSTER_CELL``, and their tie nets ``spare_CLUSTER_lo`` and ``spare_CLUSTER_hi``. They are in no scan chain and no clock tree, and they appear in the netlists and the GDS like any other cell. A change that uses one must take its input pins off the tie net and route only the changed nets.

Each cluster's cells fill two rows about 3.7 um wide, from the row that holds the centre given below upward.

.. include:: integration_spares.rst

Sign-off status
===============

The block is signed off as release 1.6, at 1.0 GHz and in the 1.05 GHz grade, from one layout. Run 044, one ``make signoff`` from a clean checkout, gives SIGNOFF PASS with both configurations, and every own check passes: setup and hold are met in both modes at SS, TT and FF (setup +72.8 ps at SS at 1.0 GHz and +25.4 ps in the grade, hold +14.1 ps at SS and +5.6 ps at FF, estimates), no data pin exceeds 320 ps (300.9 ps at worst), every clock-tree pin is within 60 ps at every corner (51.1 ps at worst on ``clk``), and DRC and LVS pass. The ``--release`` runs of both configurations on the same build (run 046) give SIGNOFF PASS. Time the block from this hand-off's models, with the assembly constraints of your grade.

Pin tables
==========

.. include:: integration_pins.rst
