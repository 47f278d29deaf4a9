=================================================================
Run 010: configuration after rst_n, the release figure, mutant 99
=================================================================

The bench ran on the frozen RTL of commit cfaee5d at the stated clocks (``clk`` 1.0 ns, ``hclk`` 1.876 ns) with two new tests and one new check. ``reset_config`` writes ``CTRL`` = 0x5 and ``LVQ_LIMIT`` = 64 once, raises a load mismatch and then applies ``rst_n`` alone at six offsets without writing again. After each reset both registers must read back as written, ``lead_br_ready`` must stay low, and ``lead_ld_ready`` must follow the limit of 64 in every cycle as the LVQ fills from empty. ``store_faults`` now also checks that the stores older than each store fault were still leaving two a cycle when it was found and had all left two cycles later, so that the log's release figure is compared with the model while stores are in flight. ``inject_poll`` arms eight LVQ injections with the LVQ idle and reads ``INJECT`` in each of the 96 ``hclk`` cycles after every arming write. The new tests run inside two existing runs, because the bench already has its twelve.

Sign-off's bench check took 44 s with the build::

    FAIL  bench        15 of 16 items passed, 44 s
            fail run/test=regs,inject_poll,seed=6: BENCH FAIL [cycle 3480] round 0: INJECT read other than 80000034
            in 1 of 96 reads while armed, first 00000034 at read 14

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 010
   * - Bench runs passing
     - 12 of 12
     - 11 of 12 (12 of 12 after the fix)
   * - Test names
     - 12
     - 14
   * - Mutants caught, all
     - 30 of 30
     - 30 of 30
   * - Mutants caught, control
     - 19 of 20
     - 19 of 20 (runs without ``inject_poll``)

Configuration after rst_n
=========================

``reset_config`` passes at every offset, and the LVQ took exactly 64 loads after each reset. To show that it detects review case R26, it was also run on a scratch copy of the RTL in which ``rst_n`` returns the ``clk`` copies to their defaults and the register block sends the configuration only after a write. That copy failed at once::

    BENCH FAIL [cycle 138] lead ready 1 high in cycle 134 while the queue is disabled
    BENCH FAIL [cycle 145] lead_br_ready high 22 cycles after rst_n with the BOQ disabled

Release figure
==============

``store_faults`` already built review case R27 before this run, and the new check confirms it. In its lane 1 case, store 15 mismatches on lane 1 beside store 14, stores 12 and 13 are crossing the strip and stores 10 and 11 are at the north pins. The log names store 15, the oldest that had not left::

    store mismatch on lane 1: 2, 2 and 1 older stores left in cycles 327 to 329
    store mismatch on lane 1: log holds kind 1 lane 1, entry 00f, release figure 00f

INJECT bit 31
=============

``inject_poll`` fails on the design. Once after every arming, ``INJECT`` reads with bit 31 clear for one ``hclk`` cycle while the injection is still armed, 13 to 20 reads after the write. The register block marks the fate of the arming as known in the cycle in which the first status snapshot requested after the acknowledgement arrives (``arm_known_next``), but in that cycle the read still takes the pending flag of the previous snapshot (``inj_pending_q``, loaded at the same edge), which was requested before the ``clk`` side armed. The configuration and status transfers run in step, so the previous snapshot never shows the arming and all eight armings fail. Software that polls bit 31 can take such an injection as applied and arm another, which the block then treats as a replacement.

The failing test is the reason for a change to the frozen RTL. The register block now registers ``sts_done`` and marks the fate as known one cycle later (``sts_done_q``), when ``inj_pending_q`` holds the new snapshot. The change adds one ``hclk`` flip-flop and no crossing. After it the bench passes::

    PASS  bench        16 of 16 items passed, 37 s

Mutant 99
=========

Mutant 99 holds ``!cfg_ack_sync`` at 1 in the start condition of the configuration transfer, so a new transfer starts one ``hclk`` cycle after the last one ended while the acknowledgement is still high. It survived again in a mutant run of 169 s on a copy of ``design.json`` without ``inject_poll``, since that check needs every run to pass with no mutant on. The new tests pass on the mutant, and ``reset_config``, ``reset_min``, ``reset_fabric`` and ``regs`` also passed on it at 16 seeds, each with another ``hclk`` phase.

No test at the stated clocks can kill it. Every request of the mutant is high for at least one ``hclk`` period (1.876 ns) and low for at least one, so ``clk`` samples each level and copies once for each rise. The copy is made at the third ``clk`` edge after the rise, at most 3 ns later in a zero-delay simulation, and the next held copy is loaded no sooner than two ``hclk`` periods (3.75 ns) after the rise, so every held copy is taken whole. The acknowledgement that ends a short transfer is the previous transfer's, but a status snapshot requested after it is taken at least one ``clk`` edge after the ``clk`` side has armed, because it starts at least one ``hclk`` period after the rise. The ``clk`` side therefore takes the same configurations and armings as on the design, only sooner, which the bound of 24 ``clk`` cycles allows. The term still matters in the circuit. With the crossing bounded to 1.0 ns the copy can come up to 4 ns after the rise, and later when the first synchronizer stage resolves late, so without the term the ``clk`` side could take a mix of two held copies after a register write.

Not checked
===========

Before the fix, the mutant check with the project's own list stopped before it drew any mutant::

    ERROR mutants      0 of 1 items passed, 55 s
            error run: with no mutant on, run test=regs,inject_poll,seed=6 of donkey_chk_tb does not pass on the RTL as Yosys reads it

Coverage was not run. The hazard of mutant 99 in the circuit rests on the crossing bound and was not simulated, because the bench has no delays. The severities of R26 (serious) and R27 (minor) in the design review were set here.
