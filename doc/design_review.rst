========================
donkey-chk design review
========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, each working concrete cases through it. The table keeps every fault that they could show, the fix taken into the specification, and the test or run that covers it. Cases R11 to R14 came from a second reading of the plan and the requirements, R15 to R25 from a review of the plan as changed for them, R26 and R27 are cases 5 and 6 of the second review of the plan, R28 to R32 come from a review of the plan for spare cells and late changes, R33 to R35 from a reading of the documents against the frozen RTL and the bench, where the RTL and the bench were right and the documents were corrected, and R36 to R40 from a review of the plan for the 1.05 GHz speed grade. The names of tests are bench runs (``+test=NAME``) unless stated.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An LVQ slot taken as a binary entry number mod 5 and div 5 breaks at the counter's wrap: entries 65535 and 0 both land in bank 0, and bank 0 row 0 is rewritten 256 entries after its last write. An 8-bit tag from a binary count cannot tell the previous lap's entry in the same slot.
     - serious
     - Bank pointer modulo the bank count carrying into a row pointer. A separate sequence number modulo twice the capacity, in the same mixed radix, and tag functions that differ for the previous lap and for any single-bit upset of the read pointer.
     - ``wrap`` at 5 banks; ``tests/banks/run.sh`` runs ``wrap`` at 4 and 6 banks; ``tests/tag_check/run.sh`` enumerates both tag properties
   * - R2
     - The BOQ push in the north band had no committed count. With the trailing core caught up it read slot n before its write at edge 3 and pushed entry n - 256 with a valid codeword and a matching tag.
     - serious
     - The BOQ's committed count travels north with the BOQ write bus and is registered at the write edge.
     - ``lead`` (branch outcomes at the smallest lead, from an empty BOQ)
   * - R3
     - Both latency bounds depended on a lead of the leading copy that the plan did not give. A load arriving with its leading copy took 7 cycles, and so did a store.
     - minor
     - No forwarding. The specification gives the latency at each lead and states the misses of the requirement's bounds: 7 cycles at a load lead of 0, and 8, 7, 6 and 5 cycles at store leads of 0 to 3.
     - ``workload`` at leads of 2 and 5 or more; ``lead``, which checks the latency at each load lead from 0 to 2 and each store lead from 0 to 5
   * - R4
     - A lane 0 store mismatch with a matching lane 1 store released the younger store at the compare stage. The freeze reached the north register only at edge 4, so up to three younger stores reached the L2.
     - serious
     - A store mismatch or SCB error stops release at the compare stage in the same cycle, lane 1 included. The north freeze covers faults found in the north band. The log records the oldest store that had not left the north edge.
     - ``store_faults`` (mismatch in lane 0, lane 1, both, and back to back)
   * - R5
     - ``rst_n`` in mid-traffic reloaded the L2 credit count while the L2 still held 12 credits, so after reset the block used twice the L2's slots. The trailing branch link has the same hazard.
     - serious
     - The north band counts the credits that the L2 holds in a register that ``rst_n`` does not clear. After ``rst_n`` the south reloads the initial count less that figure. The trailing core is reset with the block, so the branch link restarts with its full count.
     - ``reset_main`` (the L2 model checks that it never overflows)
   * - R6
     - An AHB write in the first cycle after ``hresetn`` was accepted by the bus and lost, because the register block was still held by a two-stage synchronizer.
     - serious
     - The register block uses ``hresetn`` directly as its synchronous reset. A synchronizer remains only where ``hresetn`` reaches ``clk`` logic.
     - ``reset_fabric`` (write and read back in the first cycle), ``reset_main`` (leading and trailing ports in the first permitted cycle)
   * - R7
     - ``rst_n``, applied by recovery after every fault, cleared the error log and its flag while the ``hclk`` side still saw the flag, so a log read returned a mix of the old record and zeros marked valid.
     - serious
     - The readable copy is in the register block, which no main-domain reset clears. Software clears it by a register write, and ``hresetn`` clears it.
     - ``reset_main`` (log read with ``rst_n`` in each cycle of the transfer)
   * - R8
     - A 2-bit SCB tag and an 8-bit tag over 512 LVQ entries missed head-pointer upsets in some bits, which then showed as a core mismatch or not at all.
     - minor
     - The tag folds every bit of the lap-aware sequence number.
     - ``tests/tag_check/run.sh``
   * - R9
     - The outline from 52% at 5:1 cannot hold the macro column at the cell area that the listed units need. At 4,000 um2 of cells and five banks the end bands are 8.5 um. At six banks the outline is shorter than the 302 um column.
     - serious
     - The outline's height is never less than the column plus end bands sized by their contents. ``LVQ_BANKS`` is set before the outline, and the specification states the ratio and its reason.
     - trial floorplan and placement run at the chosen bank count (run records)
   * - R10
     - The south band of 34 x 67 um held about 2,200 um2 of listed content, 96 to 98% of its area, and 150% at six banks.
     - serious
     - South-end units extend into the channels beside SCB rows 0 and 1. The store compare loop is rechecked over those distances.
     - trial placement's density map and the placed timing of the compare loop (run records)
   * - R11
     - A ``ready`` that allows a send in the same cycle cannot be met within the port budgets: ``ready`` may reach the core's pins at 600 ps, after the core's ``valid`` is due. A core must register ``ready`` and react a cycle late, so two loads sent in the cycle in which ``ready`` fell were outside the rule and could be lost.
     - serious
     - ``ready`` high in cycle c permits two operations in cycle c+1, whatever ``ready`` then shows. The block keeps 6 entries in reserve beyond everything that it has counted. This applies to all five ready ports.
     - ``random`` (sends at the most permitted when ``ready`` falls), ``limits``
   * - R12
     - With ``rst_n`` and ``hresetn`` low together, a reset of both domains cleared the held L2 credit count while the L2 slice, which is not reset, still held 12 stores. The release path restarted with 16 credits against 4 free L2 entries.
     - serious
     - The held count is cleared only by ``l2_link_rst_n``, a port of its own that is asserted with the L2 slice's reset. No combination of ``rst_n`` and ``hresetn`` clears it.
     - ``reset_main`` (``rst_n`` overlapping ``hresetn`` with credits held)
   * - R13
     - The recovery controller can answer ``fault`` with ``rst_n`` within a few cycles, while the captured copies are still on the log bus or their flag is being synchronized. The plan protected only the readable copy, so the log could stay empty or mix old and cleared bits.
     - serious
     - The error log unit is reset only by ``hresetn``, never by ``rst_n``. ``fault`` rises only once the record is complete in that unit, so recovery cannot reset the pair before the record is safe. The record stays held until the register block acknowledges it.
     - ``reset_main`` (``rst_n`` a few cycles after ``fault``, in each cycle of the transfer)
   * - R14
     - A small occupancy limit stops the leading core for good. With a limit of 1 and an empty queue, ``ready``, which needs room for two operations, never rises. The trailing core then waits for a load that never comes, and the pair hangs without a fault. A reserve makes limits of 2 and 3 hang the same way.
     - serious
     - The smallest working limit is the reserve of 6. The hardware raises any smaller limit to 6.
     - ``limits`` (each queue at limits 1, 2, 3, 6 and capacity, from empty)
   * - R15
     - An ``hresetn`` alone while a store fault's record was being assembled cleared the log unit, so the record never completed and ``fault``, which waited for it, never rose. Release stayed frozen and the pair hung with no fault reported.
     - serious
     - ``fault`` rises exactly 3 cycles after the first fault reaches the north band, logged or not, by a pipeline in the main reset domain.
     - ``reset_fabric`` (``hresetn`` across a fault)
   * - R16
     - An ``rst_n`` that reached the compare stage before it sent the copies left the log unit, which ``rst_n`` does not reset, waiting for copies that never came, or taking a later fault's beats as its copies.
     - serious
     - The log unit takes the north band's ``rst_n`` as data and drops an incomplete record while it is low. Copy beats are typed, and a copy missing in its cycle drops the record.
     - ``reset_main`` (``rst_n`` in each cycle after a store fault)
   * - R17
     - A credit registered at the north pins in the last cycle of ``rst_n`` was in neither the reset figure (taken from the held count's old value) nor the first returned-credit message, so one credit was lost for good and full rate was lost.
     - serious
     - The figure is taken from the held count's next value. The credit message register and its station are not reset.
     - ``reset_main`` (credits in each cycle around the reset's end)
   * - R18
     - From a random start state the held count could exceed ``L2_CREDITS``, and the figure wrapped to a large credit count, so the south could send stores beyond the L2's room. An upset of the count is never repaired by ``rst_n``.
     - serious
     - The figure is clamped to 0 to ``L2_CREDITS``, and ``l2_link_rst_n`` must be asserted at power-on and after scan.
     - ``reset_min`` (random start, then the link reset)
   * - R19
     - Error injection sent as a repeated level armed the ``clk`` side on every configuration transfer, so one write could corrupt two entries, or, armed on a change, a repeated write never fired.
     - serious
     - Each arming write flips a token. The ``clk`` side arms once per new token and returns the token that it applied.
     - ``regs``, ``faults``
   * - R20
     - The store bound of 4 is missed at leads of 0 to 3 cycles, which a small SCB limit produces, and the load bound at a lead of 0.
     - serious
     - No change. The plan states the bounds for traffic without contention at stated leads, and the specification now gives the latency at each shorter lead (4 cycles at a store lead of 4, 6 at a load lead of 1). Forwarding into the head window remains the fix if the leads must go.
     - ``lead``
   * - R21
     - The release figure 0x1FF meant both no store and a valid SCB sequence number.
     - minor
     - The log gives the oldest store that had not left, which is 0 after ``rst_n``.
     - ``faults``
   * - R22
     - The log's choice between faults of different entries or bands in nearby cycles was not stated.
     - minor
     - Each kind's finding stage is stated, and an LVQ fault is logged before a BOQ one. The order of a south and a north fault that reach the log in the same cycle was stated wrongly here and is corrected by R34.
     - ``faults``, ``store_faults``
   * - R23
     - The bus plan's widths did not match the wires that each side carries, and the east channel's track budget was not given.
     - minor
     - Wires are given per side, the BOQ committed count has its own row, and the east channel's budget is stated and checked at global routing.
     - global routing of the trial layout (run records)
   * - R24
     - The port margins quoted a single figure that fits no edge, the parameter ranges were missing, and ``STATUS[10]`` was undefined.
     - minor
     - Margins are derived per edge, the parameters' ranges are stated, and the bit is defined.
     - none needed (text)
   * - R25
     - The trailing readies after ``rst_n`` were said to wait for configuration in one document and not in the other, equal injection indices were not covered, and the head window had no depth.
     - minor
     - The trailing readies rise once their units leave reset, equal indices leave the entry intact, and the window holds 8 entries.
     - ``reset_main``, ``regs``
   * - R26
     - After ``rst_n`` alone the checker and its registers could hold different configurations. Software writes the enables and an LVQ limit of 64, and the transfer copies them into the ``clk`` logic. A fault follows and the recovery controller pulses ``rst_n`` alone. The ``clk`` copies return to their defaults, while the register block keeps the written values and sends them only when software writes again, so the checker restarts with the default enables and limit while software reads back its own. A test that reprograms the block after each reset does not show it.
     - serious
     - The register block repeats the configuration transfer continuously, whether or not software writes. Both sides of the handshake are reset by ``hresetn`` alone, so it keeps running while ``rst_n`` is low. ``rst_n`` clears the configured flag and the enables, and the leading readies stay low until the first transfer after the reset has completed, so the ``clk`` copies are reloaded from the kept registers.
     - ``reset_config`` (BOQ disabled and an LVQ limit of 64 written once, then a load fault and ``rst_n`` alone at six offsets, after which the BOQ's ready must stay low and the LVQ's ready must follow the limit of 64 in every cycle as it fills); ``reset_min`` (enables after ``rst_n`` in each phase of the transfer)
   * - R27
     - The log's release figure was stale after a store mismatch. Stores run at two a cycle. In cycle c store 100 matches on lane 0 and store 101 mismatches on lane 1, while stores 98 and 99 cross the strip and the north pins show 96 and 97. Stores 98 to 100 are older than the fault and still leave in the next two cycles, so a figure taken as the fault arrives counts them as not yet released. A mismatch test with an idle release path does not show it.
     - minor
     - For a fault found in the south, the figure is taken one cycle after the fault reaches the north band, once the older stores of its cycle have left, and the record is complete only when copy B has come. The figure is the oldest store that had not left, which is store 101 in this case.
     - ``store_faults`` (mismatch on lane 1 with the release path at two a cycle, where the older stores must leave in the fault's cycle and the next two and the log must name the faulting store)
   * - R28
     - A spare scan flip-flop with its clock tied low is an SDFH cell, so the chain stitcher finds no clock for it and stops, and the placement check reports it as in no chain. A spare flip-flop under dont_touch stops the tree builder.
     - serious
     - Scan stitching, the placement check and the scan shift simulation leave ``spare_*`` out, and the placement check fails when a spare is in a chain. Spare flip-flops get no dont_touch.
     - the placement check in CI, and its failing case with one spare flip-flop stitched at the head of chain 0
   * - R29
     - A check that the spares are untouched, run only on the placed database in CI, never sees the resizing, repair, hold buffering and threshold-voltage swaps that come after placement.
     - serious
     - The spare check runs on the final database as one of the own checks of ``make signoff``.
     - ``spare-check`` in the release run, and its failing cases with one spare resized and one spare output connected
   * - R30
     - A flip-flop with asynchronous reset does not fit a design whose registers reset synchronously and are all scanned, and a cluster without a delay cell cannot mend the hold of a short path that a metal-only change creates, with 2.2 ps of hold margin at FF.
     - serious
     - Each cluster holds two scan flip-flops and a hold delay cell.
     - the trial metal-only ECO, which uses a spare delay cell
   * - R31
     - Nothing showed that a metal-only change can be routed. Routing new nets on the routed database of run 011 left about 1.5 million violations, and the router moves untouched neighbours and clock trunks.
     - serious
     - Release 1.3 carries a trial metal-only ECO on its own routed database, which splices spares into nets in each channel and in the fence, routes only those nets with the other wires held, and is signed off with the base layers frozen. It is recorded and not released.
     - the trial ECO's run record and its sign-off verdict
   * - R32
     - Counting the spares in the starting utilization moves it from 52.01% to about 52.3%, which fails the 52% check and, fed into the derived outline, changes the frozen die.
     - serious
     - The starting utilization stays the synthesized figure of the frozen outline. Spares count in the final utilization and the cell figures only.
     - ``cell-targets`` and the placement check in the release run
   * - R33
     - A fault B waited behind a full log that the documents said was not logged. Fault A is logged and copied into the readable log, and the log unit is armed again at most 16 cycles after the copy while the readable log still holds A. Fault B, found before recovery's ``rst_n``, is captured and waits. Software reads A after the reset and clears the log, and B appears, although it was found before the clear. The interface said that a fault while the readable log is full is not logged, and the specification that the log holds the first fault after it was last cleared, while the specification's handshake paragraph, the log unit and the bench keep B waiting.
     - minor
     - No RTL change. The interface's table of meetings and the specification's first error-log sentence say that one record waits behind a full readable log and reaches it after the clear, and that faults found while it waits are not logged. The interface gives software's rule: every fault found between two ``rst_n`` carries one release figure, so a figure other than A's means a fault of a later run, and ``STATUS[0]`` read as 0 at least 24 ``hclk`` cycles after the record appeared means a fault found before the last ``rst_n``. With A's figure and ``STATUS[0]`` set, the fields cannot tell a waiting record from a new one.
     - ``regs`` (record behind a full log: ten rounds of a load fault after ``rst_n`` while the readable log still holds the last record, with the clear 0 to 9 ``hclk`` cycles after ``fault`` rises, and the waiting record read after the clear). ``waiting_record`` finds B in A's run before recovery's ``rst_n``, keeps it waiting behind A over the reset and reads it after the clear. A third fault found while B waits is not logged, and ``fault`` stays high with its kind's bit set. The software rule is applied to every record read after a clear, and its conclusion is checked against the run and clear in which the bench found the fault. The rounds decide waited with ``STATUS[0]`` at 0 and a later run by the release figure, and end undecidable with A's figure and ``STATUS[0]`` at 1. ``make log-meeting-fails`` shows the case failing on a log unit that drops a waiting record at ``rst_n``, on one that logs a fault over a waiting record, and with the rule's ``STATUS`` test inverted.
   * - R34
     - A store mismatch found in cycle d reaches the log unit in d+1, in the same cycle as an LVQ address mismatch found in d+1. The specification said that a south fault is logged before a north one that reaches the log in the same cycle (the fix of R22), but the log unit takes the north fault, whose copies are at hand: it takes a south fault only when no north event is there. The interface leaves this order free.
     - minor
     - No RTL change. The specification now takes a north fault before a south one that reaches the log unit in the same cycle: a north fault found in cycle d or d+1 is logged before a store fault found in d, and one found in d+2 or later after it. The interface is unchanged.
     - ``faults``, ``store_faults``: the bench checks each record against every record that the model allows, and the model (``logged_before`` in ``model/donkey_chk_ref.sv``) lets either fault come first when a north fault is found in the store fault's cycle or the next. ``band_meeting`` makes a store mismatch found in cycle d meet a load address mismatch found in d-1, d, d+1 and d+2, on each pair of lanes. It takes d from the rise of ``fault`` with the store fault alone, checks that each meeting was made at its offset, and checks the record against the faults that the interface allows there and both kinds' status bits. ``make log-meeting-fails`` shows it failing with the other fault expected at d-1 and d+2, and with every load fault one cycle late.
   * - R35
     - ``rst_n`` falls just after an edge. The reset synchronizer's two stages and the readies' synchronous reset keep the leading readies and ``trail_st_ready`` high in the cycle of the fall and the next two, and ``trail_ld_ready``, one station further north, in one cycle more, so a core may present a transfer that registers then clear. The interface said that every ready is low while ``rst_n`` is low. The bench checks the readies only from 6 cycles after the fall, so it did not tell.
     - minor
     - No RTL change. The interface (section *Resets*) and the specification give, with the fall's cycle as cycle 0, the cycles in which each output may still be high: 0 to 2 for ``lead_ld_ready``, ``lead_br_ready``, ``lead_st_ready`` and ``trail_st_ready``, and 0 to 3 for ``trail_ld_ready``, ``trail_lv_valid``, ``trail_br_valid`` and ``l2_st_valid``. A transfer that those readies permit is discarded by the reset. These cycles come before the logic behind each port is in reset, so no port accepts a transfer while that logic is in reset. A fall inside the first synchronizer stage's setup and hold window may add one cycle.
     - ``make ready-reset`` (``tests/ready_reset``: full traffic on every port and ``rst_n`` falling at 13 phases from 1 to 999 ps after an edge; each output must be low from its stated cycle and still high in the cycle before, and after the reset the counts must read zero and the first values, outcomes and stores must be the new program's); ``make ready-reset-fails`` (a stated count one cycle too small, one a cycle too large, and an RTL copy whose ``lead_st_ready`` is not reset)
   * - R36
     - The three bounds of 1000 ps on ``rst_n`` and on both crossings stood in the constraints that both modes read, and the scan shift constraints read no period. With the 1.05 GHz grade's longest bound of 0.952 ns, the grade's sign-off would fail its constraint check in both modes.
     - serious
     - Both modes read the ``clk`` period from one variable (``CLK_PERIOD_PS``), which also sets the three bounds. Each sign-off configuration passes it in both modes: 1000 ps for the block, 952 ps for the grade.
     - the constraint checks of both sign-off configurations in the release run
   * - R37
     - A duplicated head register built from the same next-state logic is merged by synthesis before mapping, so the 35-load net stays and nothing reports it. Kept copies add area, and the outline check leaves about 7.5 um2 of synthesized cell area before the derived outline passes the frozen one.
     - serious
     - RTL duplication is the last lever, after threshold voltage, sizing, useful skew and placement. Copies are kept by attribute, counted after synthesis and held to the 7.5 um2.
     - no copy was needed: fencing the loop's registers together (run 030) closed it at 952 ps, so the RTL and the synthesized netlist are release 1.3's
   * - R38
     - The north outputs kept +68.7 ps at SS in release 1.3's port table, with an ideal driver and no load. At 952 ps they keep about +21 ps before sign-off's 10 fF load, which costs about 17 ps, while the plan claimed about 200 ps and did not list the north edge among the paths to fix. The window for the port registers also narrows to 47.6 ps.
     - serious
     - The budgets come from the measured port table, and the north port paths are repaired with the core paths at 952 ps.
     - the port checks of the grade's sign-off, and the port table of each grade in the integration notes
   * - R39
     - Synthesis takes its 1000 ps target from the flow settings, and retargeting it to 952 ps would map the whole flat netlist again and move the derived outline.
     - minor
     - Synthesis stays at 1000 ps and the layout is built at 952 ps from the floorplan on.
     - the synthesized netlist and area report of every run of release 1.4, byte for byte those of release 1.3 (run 026)
   * - R40
     - The hand-off built one functional assembly constraint file and one port table, and the integration notes gave ``clk`` as 1.000 ns, so one bin's assembly constraints would differ from its sign-off.
     - minor
     - The hand-off carries a functional assembly constraint file and a port timing table for each grade, and the integration notes say which file serves which grade.
     - the view check and the hand-off folder of the release run

Checked and found to hold, on the plan's own figures: two reads or two writes in one cycle never meet in one macro port; every strip crossing fits in one cycle at SS at about 100 ps per 100 um on repeated M5; the LVQ read cycle is about 700 ps; port budgets keep about 190 ps of margin with registers at the pins; about 1,180 bus bits cross mid-strip against about 2,190 M5 and M7 tracks after straps; macro hold needs 2 to 5 buffers on each input at FF on the near macros only.
