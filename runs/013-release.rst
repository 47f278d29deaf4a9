=====================
Run 013: release 1.0
=====================

``signoff run signoff/donkey_chk.toml --release`` ran on run 012's build in the same clone of commit 012869d, on seven cores in 17.5 minutes. With the release bars an open item fails, so the run judges the design as it stands::

    FAIL  electrical   7 of 13 items passed, 312 s
            fail slew/func/SS: 63 pins over; worst wire18777/A 0.6297 ns (at most 0.32), wire18698/A 0.5827 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed, 1046 s
    SIGNOFF FAIL donkey_chk (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check, which run 012 had written with ``--record``, passes here, so 26 checks pass against run 012's 25. Every figure equals run 012's. Release 1.0 is therefore the design of commit 012869d with two sign-off misses and the own clock-slew miss, as ``signoff/pending`` lists them. The hand-off folder of run 012 (``build/flow/handoff``) is the release's hand-off.

.. list-table::
   :header-rows: 1

   * - Hand-off file
     - Bytes
   * - ``donkey_chk.gds``
     - 84,034,268
   * - ``donkey_chk.lef``
     - 243,421
   * - ``donkey_chk_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - 1,114,687, 1,113,915, 1,112,557
   * - ``donkey_chk.v``, ``donkey_chk_pg.v``
     - 6,636,386, 13,474,932
   * - ``donkey_chk_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - 102,963,264 each (one extraction)
   * - ``donkey_chk_func.sdc``, ``donkey_chk_shift.sdc``
     - 483,909, 485,441
   * - pin orders, bus plan, integration notes, view check report
     - 15,040, 15,747, 6,155 and 2,286; 7,681; 16,930 and 67,695; 1,963

The view check compared the LEF with both netlists and the three Liberty models (1,489 port bits, each with the same direction and width everywhere), each edge of the LEF with its pin order, and SS against TT and TT against FF on every table (1,894 hold, 1,896 setup and 2,056 clock-to-output tables against ``clk`` and ``hclk``), and found that the views agree. The report lists 26 inputs without both a setup and a hold arc; the eight that it names are unread AHB-Lite inputs, and the other 18 were not looked at.
