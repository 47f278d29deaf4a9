========================
donkey-chk specification
========================

donkey-chk is the retirement checker of one redundant core pair. The two cores of the pair run the same program as a leading and a trailing hardware thread. The leading thread retires its loads, branch outcomes and stores into the checker. The checker keeps them in SRAM queues protected by SEC-DED, serves load values and branch outcomes to the trailing thread in program order, and compares each trailing store with its leading copy before it releases the store to the L2 slice. A mismatch, a trailing load whose address or size differs from the leading one, or an uncorrectable queue error freezes store release and raises ``fault`` to the chip's recovery controller.

The block is one flat level in ASAP7 at 1.0 GHz, about 47,000 cells with sixteen ``fakeregfile_128x64`` two-port macros at the planned five load-value banks. It is a strip about five times as tall as it is wide, placed between the two cores of the pair. This document is the plan that the RTL, the testbench and the flow are built from. What is seen at the ports and registers is given in full in the interface document (*donkey-chk interface*), which you need to verify the block.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Unit
     - Place
     - Job
   * - Retire capture
     - south band, west channel
     - Captures leading operations at the west pins, encodes them, assigns queue slots, keeps the occupancy of each queue and drives the three ``lead_*_ready``.
   * - Load-value queue (LVQ)
     - macro rows 2 to ``LVQ_BANKS`` + 1
     - ``LVQ_BANKS`` banks of two macros, 128 entries each.
   * - LVQ read port
     - north band, east
     - Takes trailing load requests, reads the LVQ, corrects, checks address, size and tag, and returns the value.
   * - Branch-outcome queue (BOQ)
     - top macro row, north band
     - Two macros with 256 entries, pushed to the trailing core against its credits.
   * - Store comparison buffer (SCB)
     - macro rows 0 and 1, south band
     - Four macros with 256 leading stores, the head window of corrected entries, the trailing store input, the in-order compare and the L2 credit count.
   * - Release path
     - along the strip, north band
     - Carries matched stores to the north edge, freezes there on a fault found in the north band, and keeps the count of credits that the L2 still holds.
   * - Error log and fault control
     - north band
     - Captures the first fault with both copies and drives ``fault`` from a register at its pin.
   * - Register block
     - south band, east channel
     - AHB-Lite on ``hclk``: enables, occupancy limits, error injection, status, correctable-error counts and the readable copy of the error log.

Each interface carries two lanes. Lane 0 is the older operation when both are valid, and lane 1 is never valid without lane 0. Lane k of a field of width W occupies bits ``[k*W +: W]``.

Queues
======

Every queue is first-in first-out in program order. The trailing core consumes the LVQ and the BOQ in the order in which the leading core filled them, and trailing stores are matched with leading stores in that order.

Entries and codewords
---------------------

.. list-table::
   :header-rows: 1

   * - Queue
     - Capacity
     - Macros
     - Payload
     - Codeword
   * - LVQ
     - 128 x ``LVQ_BANKS``
     - 2 x ``LVQ_BANKS``
     - ``{tag[7:0], size[1:0], addr[45:0], data[63:0]}``, 120 bits
     - (128,120) extended Hamming
   * - BOQ
     - 256
     - 2
     - ``{tag[7:0], taken, target[47:0]}``, 57 bits
     - (64,57) extended Hamming
   * - SCB
     - 256
     - 4
     - ``{tag[1:0], mask[7:0], addr[45:0], data[63:0]}``, 120 bits
     - (128,120) extended Hamming

The codeword is ``{check, payload}``: payload bits at the bottom, check bits at the top. For the LVQ and the SCB, codeword bits 63:0 (the data) are held in the west macro of a bank and bits 127:64 in the east macro.

The check bits follow the usual Hamming construction. Payload bit i is given the i-th position, counting from 1, that is not a power of two (positions 3, 5, 6, 7, 9 and so on, up to 127 for 120 payload bits and up to 63 for 57). Check bit j (j from 0 to 6 for the 120-bit payload, 0 to 5 for the 57-bit one) is the XOR of the payload bits whose position has bit j set. The top check bit is the XOR of all payload and other check bits, so that every codeword has even parity.

On a read the decoder forms the syndrome (the recomputed check bits XOR the stored ones, without the top bit) and the overall parity of all bits. Parity odd with a zero syndrome means the top check bit flipped. Parity odd with a syndrome that is a power of two means that check bit flipped. Parity odd with any other syndrome flips the payload bit at that position, and the entry is corrected. For the 120-bit payload a syndrome above 127 cannot occur. Parity even with a non-zero syndrome is an uncorrectable error. A corrected entry counts as a correctable error and is used as corrected.

Slots and sequence numbers
--------------------------

Each queue keeps its slot as a bank pointer that counts modulo the bank count and carries into a 7-bit row pointer. It never divides a binary entry number by the bank count. Two consecutive entries then always fall in different banks, so two writes and two reads in one cycle never meet in one macro port, also where the pointer wraps from the last bank back to bank 0.

.. list-table::
   :header-rows: 1

   * - Queue
     - Bank of entry n of a lap
     - Row
     - Banks
   * - LVQ
     - n mod ``LVQ_BANKS``
     - n div ``LVQ_BANKS``
     - ``LVQ_BANKS`` pairs of macros
   * - BOQ
     - n mod 2 (west macro even, east odd)
     - n div 2
     - 2 macros
   * - SCB
     - n mod 2
     - n div 2
     - 2 pairs of macros

Each queue also keeps a sequence number that counts modulo twice its capacity, in a counter of its own that is separate from the pointers. The counter has the same mixed radix as the slot: a lap bit, a 7-bit row and a bank field that counts modulo the bank count. Write and read sides each have one. The tag written with an entry is a function of the writer's sequence number, and the tag expected on a read is the same function of the reader's sequence number. A read whose tag differs from the expected one is a tag error, handled like an uncorrectable error.

The tag functions, with ``lap``, ``row[6:0]`` and ``bank`` taken from the sequence number:

.. list-table::
   :header-rows: 1

   * - Queue
     - Tag
   * - LVQ
     - ``{lap, row[6:0] ^ {4'b0, bank[2:0]}}``
   * - BOQ
     - ``{lap, row[6:0] ^ {6'b0, bank}}``
   * - SCB
     - ``tag[0] = lap ^ bank ^ row[1] ^ row[3] ^ row[5]``, ``tag[1] = lap ^ row[0] ^ row[2] ^ row[4] ^ row[6]``

Each function has two properties, which a test enumerates over every sequence number of every bank count:

1. The entry of the previous lap in the same slot has a different tag. It differs in the lap bit and in nothing else, and every function above takes the lap bit into its output.
2. If one bit of the read pointer (bank or row) is upset, the entry found in the wrong slot has a different tag, whether it belongs to the current lap or to the previous one. For the LVQ and the BOQ, one upset bit changes ``row ^ bank`` in exactly one place. For the SCB, every bank and row bit feeds exactly one tag bit and the lap bit feeds both, so a single upset changes one tag bit and an upset together with a lap change changes the other one.

An upset that makes the LVQ bank pointer reach a value at or above ``LVQ_BANKS`` selects no bank. The read port reports that read as a tag error.

Pipelines
=========

An operation presented at the pins in cycle 0 is captured at edge 1, the rising edge that ends cycle 0. An output registered at edge k is seen at the pins in cycle k.

Leading writes
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - What
   * - 1
     - south, west channel
     - operation captured at the west pins
   * - 2
     - south, west channel
     - codeword encoded, error injection applied, slots and per-bank write selects registered; committed counts sent north
   * - 3
     - macro row
     - the macros write the entry; the LVQ and BOQ committed counts are registered in the north band

The write buses reach every row in one cycle. The LVQ's and the BOQ's committed counts travel north beside their write buses and are registered in the north band at the same edge at which the macros write, so that the read port and the BOQ push never read an entry before the edge after its write.

Trailing load, bound 6 cycles
-----------------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - What
   * - 1
     - north band, east
     - request captured
   * - 2
     - LVQ row
     - read command crosses south during cycle 1, and the macro samples ``raddr_in``
   * - 3
     - north band
     - read data crosses north during cycle 2 through the per-lane bank merge
   * - 4
     - north band
     - syndrome and correction
   * - 5
     - east pins
     - address, size and tag compared; value and ``trail_lv_error`` registered

A trailing load is served in 5 cycles when its leading load was presented at least 2 cycles before it (the load lead). With a lead of 2 the leading entry is written at edge 3 and read at edge 4. With a shorter lead the request waits in the read port until the entry is committed, and its latency grows by the shortfall: 6 cycles at a lead of 1 and 7 at a lead of 0. At a lead of 0 the block misses the requirement, which bounds every trailing load without contention at 6 cycles, because the read port takes the leading copy only from the macros and no path forwards a leading load that has just been captured.

Trailing store, bound 4 cycles
------------------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - What
   * - 1
     - south band, east
     - store captured
   * - 2
     - south band
     - compared with the corrected head window; an L2 credit taken; released
   * - 3
     - north edge
     - release crosses the strip during cycle 2 and is registered at the pins

A trailing store leaves the north edge 3 cycles after it arrives when its leading store was presented at least 5 cycles before it (the store lead) and an L2 credit is free, and 4 cycles after it at a lead of 4. Each cycle of lead below 4 adds one, so a store leaves after 5, 6, 7 and 8 cycles at leads of 3, 2, 1 and 0. At these leads the block misses the requirement, which bounds every trailing store without contention at 4 cycles. The leading store is taken only from the macros. It is written at edge 3, read at edge 4, registered raw at edge 5 and corrected into the head window at edge 6, where the trailing store captured at edge 6 meets it, and no path forwards a leading store that has just been captured. The encoded store is not forwarded into the window because forwarding would add a second fill path to the window, and the sustained workload runs the threads hundreds of operations apart. Short leads still occur without contention, because both threads restart together from empty queues after every recovery and a small SCB limit can hold the leading core back until the trailing core has caught up.

The head window holds 8 corrected entries. Full rate needs 6: two at the compare and four on their way from reads issued in the two cycles before.

Branch outcome
--------------

The BOQ push reads an entry at the edge after its write (edge 4), registers it raw at edge 5, corrects it at edge 6 and registers ``trail_br_*`` at the east pins at edge 7. Branch outcomes have no latency bound, only the full rate.

Flow control
============

Ready
-----

A ``*_ready`` output is registered. While it is high in cycle c, the sender may present up to two operations in cycle c+1, whatever ``ready`` shows in cycle c+1. A sender therefore registers ``ready`` and gates its ``valid`` with the registered copy, which fits the port budget. This applies to ``lead_ld_ready``, ``lead_br_ready``, ``lead_st_ready``, ``trail_ld_ready`` and ``trail_st_ready``.

When the block computes ``ready`` for cycle c+1 at the end of cycle c, up to six operations that it has not yet counted can still arrive: those of cycles c, c+1 and c+2 (the last being what this ``ready`` permits). The block counts operations from its capture registers, so everything presented up to cycle c-1 is known. ``ready`` for cycle c+1 is therefore high only while at least 6 entries are free beyond everything counted.

Occupancy limits
----------------

Each leading queue has an occupancy limit in the register block: the most entries that the leading core may fill, which bounds how far it runs ahead of the trailing one. The occupancy is the number of entries captured and not yet freed, as the retire capture sees it. ``lead_*_ready`` is high only while the queue is enabled, the block is out of reset and configured, and the limit less the occupancy is at least 6. The difference is signed, so a limit written below the occupancy while traffic runs only holds ``ready`` low until the queue drains below it. Nothing already sent is lost.

A limit below 6 would never let ``ready`` rise, and the pair would hang without a fault. The hardware therefore raises any limit below 6 to 6, and lowers any limit above the queue's capacity to the capacity. The register reads back the value that software wrote.

Frees
-----

An LVQ entry is freed when its read is issued, a BOQ entry when its read is issued, and an SCB entry when it is released, when its compare fails, or when an SCB error is found in it (``SCB_COUNT`` then counts it freed). The LVQ and BOQ frees come back down the strip from the north band as a pipelined count of 0 to 2 a cycle. A free that is still on its way only makes the occupancy look higher, which is safe.

Trailing inputs
---------------

The LVQ read port and the trailing store input each hold a queue of 12 requests, of which the capture register at the pins is the first. ``trail_ld_ready`` and ``trail_st_ready`` follow the rule above with the queue's free places in place of the limit. Every ready, leading or trailing, is high whenever its rule allows, and it counts an entry or a request place as freed no later than the cycle in which its value, outcome or store leaves the block (on ``trail_lv_*``, ``trail_br_*`` or ``l2_st_*``). A request at the head of the queue in cycle 1, after its capture at edge 1, is served in cycle 1.

Credits
=======

The BOQ push and the L2 link are pushed against credits from the consumer. Each ``trail_br_credit`` bit and each ``l2_credit`` bit that is high in a cycle returns one credit.

BOQ link
--------

The push holds ``BOQ_CREDITS`` credits (parameter, default 16) at reset. It takes one for each read that it issues. An outcome that is read at edge r is presented in cycle r+3. If the trailing core returns its credit t_b cycles after it receives the outcome (t_b at least 1), the credit is captured at edge r+4+t_b and can be used by a read at edge r+5+t_b. The loop is therefore 5 + t_b cycles, and full rate needs ``BOQ_CREDITS`` >= 2 x (5 + t_b). The default serves a core with t_b up to 3.

The trailing core's branch-outcome buffer must be reset with the block's ``rst_n``: the recovery controller resets the pair and its checker together. After ``rst_n`` the push again holds ``BOQ_CREDITS`` credits, and ``trail_br_credit`` is ignored while ``rst_n`` is low.

L2 link
-------

The compare stage in the south takes one credit for each store that it releases. A store released in cycle d is presented at the north edge in cycle d+2. If the L2 returns the credit t cycles after it receives the store (t at least 1), the credit is registered at the north pins at edge d+3+t, crosses the strip through one station, and is counted in the south at edge d+5+t, in time for a release in that cycle. The loop is 5 + t cycles, and full rate needs ``L2_CREDITS`` >= 2 x (5 + t). The default of 16 serves an L2 with t up to 3.

The L2 slice is not reset with the pair. The north band counts the credits that the L2 still holds (stores that left the north edge less credits returned) in a register that neither ``rst_n`` nor ``hresetn`` clears. Only ``l2_link_rst_n``, the link reset that also resets the L2 slice's side, clears it, so it must be asserted at power-on and after scan. While ``rst_n`` is low, the north band sends the south the figure ``L2_CREDITS`` less that count in place of returned credits, and the south loads it. The figure is taken from the count's next value, so a credit registered at the pins in the last cycle of the reset is included. It is clamped to 0 to ``L2_CREDITS``, so a held count that an upset or a random start has put out of range cannot make the south send more stores than the L2 has room for. The credit message register and its station are not cleared by ``rst_n``, and the north band leaves reset at least one cycle after the south, so the first message that the south sees after its reset is a figure. Stores that had been released but had not left the north edge when ``rst_n`` arrived are discarded, and their credits come back through that figure. After ``rst_n`` the south releases nothing until the first returned-credit message from the north band has arrived, which follows the north band's own exit from reset. Overlapping ``rst_n`` and ``hresetn`` therefore cannot reload credits that the L2 still holds.

``l2_link_rst_n`` must be low only while ``rst_n`` is low: for at least 2 cycles, starting no earlier than 4 cycles after ``rst_n`` falls (once the north band is in reset) and ending at least 4 cycles before ``rst_n`` rises (so that the north band sends a figure after it). A shorter or earlier pulse can let a store that the north output register has already taken reach a freshly reset L2 while the held count is cleared. While the registered pin is low, the held count is cleared, ``l2_credit`` is ignored and ``l2_st_valid`` stays low.

The north band sends a credit message every cycle, an increment of 0 included, so the first increment after a reset always comes. The south loads every figure that arrives while it is in reset and after, until the first increment, and counts increments from then on. ``L2_CREDITS`` and ``BOQ_CREDITS`` may range from 12 to 60 (``BOQ_CREDITS`` in steps of 4), the fields that report them being 6 bits wide.

Faults
======

Fault kinds
-----------

.. list-table::
   :header-rows: 1

   * - Code
     - Kind
     - Found
   * - 1
     - store mismatch (address, mask or a masked data byte differs)
     - compare stage, south
   * - 2
     - SCB uncorrectable error
     - head window, south
   * - 3
     - SCB tag error
     - head window, south
   * - 4
     - trailing load address or size mismatch
     - read port, north
   * - 5
     - LVQ uncorrectable error
     - read port, north
   * - 6
     - LVQ tag error (also a bank pointer out of range)
     - read port, north
   * - 7
     - BOQ uncorrectable error
     - BOQ push, north
   * - 8
     - BOQ tag error
     - BOQ push, north

Store bytes whose mask bit is clear are not compared, and their value in ``l2_st_data`` is not defined.

Freeze
------

A store mismatch or an SCB error stops release at the compare stage in the same cycle. Of the two lanes, only stores older than the faulting entry are released, and nothing after it. An SCB error counts when the faulty entry becomes the oldest unreleased entry of the window, whether or not a trailing store has arrived for it. A fault found in the north band stops release at the north output register from the cycle in which it is found. No store younger than the faulting load can reach the north edge by then, because the trailing core retires a store only after every older load has received its value, so such a store is presented at least 6 cycles after the load's request and leaves at least 9 cycles after it. Release stays frozen until ``rst_n``. The queues keep accepting and serving, so the leading and trailing readies fall only when the queues fill.

Error log
---------

The log unit captures the first fault found while it is armed and holds the record until the register block has copied it into the readable log, which the register block does only while the readable log is empty. The unit is armed again once the acknowledgement has crossed back and fallen, at most 16 ``clk`` cycles after the copy, whether or not software has read the record, so one record can wait in the unit behind a full readable log. That record reaches the readable log after software clears it, although its fault was found before the clear, and faults found while it waits are not logged. The interface (section *Registers*) gives the rule by which software tells such a record from one found after the clear: by the release figure, which stays the same for every fault found between two ``rst_n``, and by ``STATUS[0]``. The log unit in the north band is reset only by ``hresetn`` (synchronized into ``clk``), never by ``rst_n``. When it is armed and a fault is found, it captures the kind, the lane, the entry's sequence number, both copies and the sequence number of the oldest store that had not left the north edge. A north-band fault has both copies at hand. For a south fault, the compare stage sends the fault on the release bus in the same cycle as the older stores of that cycle, and sends the leading and the trailing copy on the next two cycles, when the frozen bus has nothing else to carry. This release figure is taken one cycle after the fault reaches the north band, once the older stores of its cycle have left.

``fault`` rises exactly 3 cycles after the first fault reaches the north band, whether it is logged or not. A south fault's record is complete 2 cycles after it arrives, when copy B has come, and a north fault's at once. The recovery controller acts on ``fault``, so it cannot reset the pair before the record is held in registers that ``rst_n`` does not clear. Because ``fault`` follows the event and not the log, an ``hresetn`` that clears the log unit during a fault cannot hide the fault. The log unit takes the north band's ``rst_n`` as an input: while it is low, a record still waiting for its copies is dropped and the unit is armed again, but a complete record is kept. A copy that does not arrive in its cycle also drops the record. A fault that an ``rst_n`` overtakes before ``fault`` rises is therefore not logged, which is acceptable because the pair is then being reset anyway. ``fault`` stays high until ``rst_n``.

A store fault (kinds 1 to 3) counts as found in the cycle at whose end the compare stage registers it. A north fault counts as found in the cycle in which the read port's output register (kinds 4 to 6) or the BOQ push's output register (kinds 7 and 8) shows it. When faults reach the log unit in the same cycle, a north fault is taken before a south one, because its copies are at hand while a south fault's copies follow on the release bus, and an LVQ fault before a BOQ one. A store fault found in cycle d reaches the log unit in cycle d+1, so a north fault found in cycle d or d+1 is logged before it, and a north fault found in d+2 or later after it. The interface leaves the order of these two cases free.

The record crosses to ``hclk`` as held data qualified by a synchronized request. The register block copies it into the readable log only while the readable log is empty, and then returns an acknowledgement. The log unit drops its request on the acknowledgement and is armed again once the acknowledgement has fallen. While a record waits, further faults still raise ``fault`` and set their kind's status bit, but they are not logged. Software clears the readable log by a register write, and ``hresetn`` clears it.

Correctable errors
------------------

Correctable errors are corrected and counted in a saturating 16-bit counter for each queue. Error injection lets software flip one or two chosen codeword bits of the next entry that is written to a chosen queue. Each arming write flips an arm token in the register block, the ``clk`` side arms once for each new token value that the configuration transfer brings, and it returns the token of the injection that it applied. Because the configuration transfer repeats, a level would arm twice or not at all. Two bit indices that are equal (for the BOQ, equal modulo 64) flip the same bit twice and leave the codeword unchanged.

Protocol models
===============

Two Murphi models check the ordering and replay rules (``make model``, outside CI, about seven minutes). The message model runs one queue at a time (loads, branch outcomes or stores) with a capacity of 4 in 2 banks, sequence numbers modulo 8, two L2 and two BOQ credits, a spontaneous ``rst_n``, a link reset, an ``hresetn`` and up to two faults. It checks that a slot is written only after its read freed it, that every credit has one owner, that every value, outcome and released store is the leading copy in program order, that no store younger than a fault leaves, that a record survives ``rst_n`` once ``fault`` has risen, and deadlock. The pipeline model runs the LVQ read path or the SCB compare cycle by cycle with a capacity of 6 in 2 banks and one or two lanes. It checks that no entry is read before the edge after its write, that no slot is written before its read was issued, that no queue or the L2 buffer overflows, that no counter goes negative, and deadlock at the smallest limit.

The models leave out pointer upsets and tag errors, correctable errors and injection, status, the configuration crossing, limit writes during traffic and the full sizes. The message model has no cycle timing and never runs the three queues together, and the pipeline model has no data, faults, BOQ push or error log.

Their counterexamples fixed these rules, each now a bench test or a stated rule: the credit figure counts the credit registered in the north band's last reset cycle; ``rst_n`` drops a record that waits for its copies; ``fault`` rises whether or not the fault is logged, so an ``hresetn`` during a fault cannot hide it; and ``l2_link_rst_n`` has the minimum length and placement inside ``rst_n`` given under Credits. The bench tests ``link`` and ``link_reset`` apply the last at its limits, the second with stores on their way to the north edge as ``rst_n`` falls.

Clocks, resets and test
=======================

Clocks
------

``clk`` (1.000 ns, 0.952 ns in the 1.05 GHz grade) enters at the south edge and is one tree over the whole strip, balanced so that the port registers at both ends of the strip sit within 50 ps (5% of the period) of the mean arrival. The constraints limit clock-path slew to 60 ps at every corner, so the tree is built to that limit at the slow corner and clock pins stay under 60 ps at the typical one. The tree builder moves a branch point that falls on a macro to the macro's nearest edge, so after it has run, a leaf buffer that stands on a macro or more than 15 um from the centre of its registers is moved to the register nearest that centre. The trees' roots are BUFx24, since the ``hclk`` root drives sixteen buffers in the register block, but the gated trees' roots that drive 8 buffers or fewer are BUFx12f; a gated root that drives more stays BUFx24, since the east copy of the event gate drives 16 and a BUFx12f gave it 65.4 ps at SS (run 019). A gated tree's root that the legalizer leaves more than 10 um from its clock gate is put beside the gate, and the cells around it are legalized again. The log gate, whose registers span the strip, had its root legalized across the column. A clock gate with registers beside the macro column on both sides gets a copy on the far side before the trees are built. The copy shares the gate's clock, enable and test enable and clocks the far side's registers, so that only the ungated tree crosses the column, whose only crossing layer (M6) the buses to the east macros fill. The read-port event gate and the two log gates are copied so: the event tree's crossing wires had gone round the column's end, up to 151.8 ps of slew at SS in run 016. Whether a gate is copied depends on where its registers are placed. A buffer that drives a clock gate's clock pin over more than 30 um is a BUFx24, because a BUFx12f that drove three gates and two copies 54 um apart gave the copies 63.1 ps at SS (run 038). A clock wire longer than 50 um gets a repeater, since longer wires broke the 60 ps limit on the first routed tree. The repeater is put at the near end of the wire that it splits, so a repeater that drives more than two buffers is then moved to the buffer nearest their centre, or part of the way where its own input wire would pass 50 um. Left at the near end, one repeater drove 14 leaf buffers over 40 um, and the farthest read 60.1 ps at SS (run 040). The few clock nets of the ungated tree that cross the column carry the root nets' non-default rule, with which the root nets always crossed straight; without it a repeater's net to a log gate went round by the die's edge and read 91.5 ps (run 020).

The register files have a balanced tree of their own, fed from the register tree so that they are clocked early. Each macro has a BUFx24 beside its clock pins, which drives their 50 fF in about 42 ps of slew at SS (a BUFx12f gave 64 ps against the 60 ps limit). The west and east macros have mirrored trees in the channels on their own sides. On each side a BUFx24 drives the leaf buffers of two rows, these drivers are paired up the column to one root at its middle, and a wire longer than 50 um gets a repeater half way, so every macro sees the same stages and nearly the same wire. No clock wire crosses the column, because the tracks over the macros are taken by the buses to the east macros, and leaves fed across the column from the west had their wires sent round the column's end. Each root is fed from the point of the register tree nearby on its own side that makes its macros arrive 50 ps ahead of the registers' mean at the slow corner, straight from a driver's output or through up to four delay buffers spread along its wire. The clock stage prints each macro's arrival and stops when one is more than 30 ps from the aim. An 80 ps lead was aimed at first, but no point of the register tree near the column's middle arrives early enough for it without a wire that breaks the clock slew limit. The early clock covers part of the macros' 50 ps input hold and gives the read paths the same time, while the write and read command paths into the macros keep several hundred ps of slack. ``hclk`` (1.876 ns, asynchronous to ``clk``) serves the register block in the south band only, whose port registers must sit within 94 ps (5% of its period) of its mean arrival. Clock gates are an ICG wrapper whose test enable is ``scan_en``.

Crossings
---------

Crossings between ``hclk`` and ``clk`` exist only at the register block and the log, and pass through synchronizer wrappers of two stages:

- configuration (enables, limits, injection) by a four-phase request and acknowledge, the hclk side holding the data until the acknowledgement; the hclk side repeats the transfer continuously, so a register write takes effect in the ``clk`` domain within 24 ``clk`` cycles, also while ``rst_n`` is low,
- status (occupancies, correctable-error counts, fault kinds, held L2 credits, injection done) by a snapshot that the hclk side requests in the same way,
- the error log as held data qualified by its synchronized request,
- ``hresetn`` into ``clk`` for the log unit and the ``clk`` side of the configuration and status handshakes, through a reset synchronizer.

Both handshakes are reset by ``hresetn`` alone on both sides, so they keep running while ``rst_n`` is low. On the ``clk`` side ``rst_n`` clears the configured flag and the enables, which the first configuration transfer after the reset sets again, and cancels an injection that the ``clk`` side has taken.

Every crossing is bounded to 1.0 ns by the constraints.

The hclk side starts a configuration transfer only when both the request and the synchronized acknowledgement are low. Without the acknowledgement term a transfer could start one ``hclk`` cycle after the previous one ended, and the next held copy would be loaded two ``hclk`` cycles (3.75 ns) after the request rose. The ``clk`` side copies up to 4 ns after the rise once the 1.0 ns crossing bound and a late synchronizer stage are counted, so it could then take a mix of two held copies after a register write. A zero-delay simulation at the stated clocks cannot show this, since every request level lasts at least one ``hclk`` period, ``clk`` copies at most 3 ns after the rise, and the only change seen at the ports is that each configuration arrives sooner. The bench therefore has no test that tells the term from its absence (run 010).

Resets
------

Both domains use their resets synchronously, because the kit's scan flip-flops have no asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Synchronized into ``clk`` in the south band and carried north through one station. Clears every queue, pointer, pipeline, the fault and freeze state, the correctable-error counts and the configured flag and enables of the ``clk`` side. Keeps the held L2 credit count, the error log unit and both handshakes with the register block, which keep running (section *Crossings*), so a status read made while the reset holds and at least 44 ``clk`` cycles after it began shows the reset values. After the reset ends, the leading readies stay low until the reset has reached the north band and the first configuration transfer has completed.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - Used directly by the register block, which takes the first transfer after it (AHB-Lite releases it on an ``hclk`` edge). Returns every register to its reset value and clears the readable log. It is registered on ``hclk`` and then synchronized into ``clk``, and that copy clears the log unit in the north band within 7 ``clk`` cycles, which the minimum length of 7.5 ns covers. The ``clk`` domain keeps running, and within 24 ``clk`` cycles of the reset's end it receives the reset values of the configuration.

No leading or trailing port accepts an operation while the logic behind it is in reset. That logic enters reset after the two synchronizer stages, and the north band one station later, so with the cycle in which ``rst_n`` falls counted as cycle 0, the leading readies and ``trail_st_ready`` may still be high in cycles 0 to 2 and ``trail_ld_ready`` in cycles 0 to 3 (``trail_lv_valid``, ``trail_br_valid`` and ``l2_st_valid`` too). An operation that these readies permit is taken into registers that the reset then clears, so it is discarded (interface, section *Resets*, measured by ``make ready-reset``). While ``rst_n`` is low, ``l2_credit`` is counted into the held count. While ``hresetn`` is low, the register block ignores the bus, and ``hreadyout`` is high. The minimum lengths cover the synchronizers, the reset station and the credit message.

Test
----

Every flip-flop is scanned. The four chains are separate for the two domains: chains 0 to 2 hold the ``clk`` flip-flops, balanced, and chain 3 the ``hclk`` ones. No chain ends on a synchronizer's first stage. The scan ports are at the south edge. The flow swaps the flip-flops for scan flip-flops after the floorplan and stitches the chains by location after global placement. ``test_mode`` selects the raw reset input over the synchronized one in each reset synchronizer, so that scan capture controls the resets.

Sizing
======

The bank count sets how far the leading thread may run ahead: 128 loads a bank, 640 at the planned 5. It is chosen from the first synthesis, within 4 to 6, as the count that brings the block nearest 47,000 cells, and it then fixes the outline. The figures of that choice are in the run records.

RTL freeze
----------

The RTL is frozen at five banks, with the outline derived below. The first routed design (run 006) failed sign-off only on physical checks, and the benches reach 99.6% of the RTL's lines and 98.8% of its branches. A later change to the RTL, the bank count or the outline needs a reason from a report, a review finding or a failing test, and the landing checks run coverage from the freeze on. Two changes came since, each from a failing test: ``INJECT`` bit 31 (run 010), and the ``clk`` side of the configuration and status handshakes, which ``rst_n`` does not reset (release 1.6).

The outline comes from the synthesis report at the freeze, 52% starting utilization and an aspect ratio of 5. The floorplan script places these numbers and derives them again from the current report, and it stops when the two differ by more than one grid step (0.432 um across, 0.27 um up).

Synthesis maps the whole flat netlist afresh for any RTL change, however small. Mapped so, the handshake change gave 26.4 um2 more cells, 52.14% of the frozen outline, and the SCB release loop at global routing moved from +50.2 to -27.3 ps at 952 ps (run 037). The handshake change is therefore made on the netlist. Synthesis maps the configuration bridge as it was before the change (the change is kept as a patch, ``eco/rst_crossing.patch``, and taken back from a copy of the RTL), which gives release 1.5's netlist byte for byte. A netlist edit (``eco/rst_crossing.py``) then resets the clk side of both handshakes with ``hresetn`` alone, adds the waiting arming register and its gates, and shows that register in the snapshot. Sign-off proves the final netlist equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard-cell area at the freeze
     - 6,089.5 um2 (6,117.5 um2 after the ``INJECT`` change, 6,118.2 um2 after the handshake change)
   * - Macro area, 16 x 8.36 x 33.6 um
     - 4,494.3 um2
   * - Core area at 52%
     - 20,353.5 um2
   * - Core width, the square root of a fifth of the area, on the 0.432 um grid
     - 63.936 um
   * - Core height, the area over the width before rounding, on the 0.27 um grid
     - 319.140 um
   * - Die, with a 2.16 um margin on each side
     - 68.256 x 323.460 um (22,078.1 um2)
   * - Starting utilization, frozen outline
     - 51.87% (52.01% after the ``INJECT`` change and after the handshake change)

Floorplan
=========

The macros form one column in the middle of the strip, two per row back to back. The west macro of a row is placed with its pins facing west and the east macro mirrored with its pins facing east, so that each row's halves are served from the west and east channels. Rows from the south are SCB bank 0, SCB bank 1, LVQ banks 0 to ``LVQ_BANKS`` - 1 and the BOQ. The macros abut within the column, since their short edges carry no pins. The column is (``LVQ_BANKS`` + 3) x 33.6 um tall and 16.72 um wide.

The outline is fixed from 52% starting utilization: synthesized cell area plus macro area over core area. Its height is about five widths, but never less than the column plus end bands sized by their contents. The floorplan script derives it from the synthesis report and prints each figure.

.. list-table::
   :header-rows: 1

   * - Region
     - Holds
   * - South band and the channels beside SCB rows 0 and 1
     - retire capture and encode (west channel), trailing store capture (east channel), SCB head window, compare and release start (band), the register block with the reset synchronizers (fenced in the band below the column, over the AHB-Lite pins)
   * - West and east channels
     - each row's half of the bank logic, bus stations, the clock spine
   * - North band and the channels beside the top rows
     - LVQ read port and BOQ push (east), release output, held credit count, error log, ``l2_credit`` and ``fault`` at the north edge

The register block is fenced because the placer, left free, pulled it to the middle of the strip toward the log unit, where the AHB-Lite input paths from the south pins to the read data kept only 31 ps at SS (run 007). Its fence takes its flip-flops by name and the logic in their fan-in, at about half the fence's area.

The 49 registers of the SCB release loop are fenced together in a 15.12 x 4.32 um box of the east channel beside LVQ bank 1, between the trailing queue below and the head window above. They are the heads and counts of the head window and the trailing queue, the window's claim count, the head sequence number, the L2 credit count and the link, freeze and copy flags. Each of them takes the release decision back in the same cycle, and all but the claim count also feed it. Left out of the box, the claim count was placed 100 um north of it on another branch of the tree and was the worst endpoint at 952 ps (run 038). Left free, the placer spread them over 120 um of the east channel and the south end of the west channel, and at 952 ps the loop's worst path carried about 440 um of wire and missed by 87 ps at placement (run 029). Only the registers are fenced, and the release logic gathers round the fence.

The leading core's retire pins sit at the south end of the west edge and the trailing core's replay port at the north end of the east edge. The trailing core is the same core mirrored, so its retire port, which carries its stores, sits at the south end of the east edge. Both pin orders are files that the flow places from.

Vertical buses run on M5 and M7, in the channels and over the macros, which block only M1 to M4. Horizontal jogs use M4 and M6. Each lane's 128-bit codeword splits into its west and east half, so each channel carries half of every queue bus. The bus plan (*donkey-chk bus plan*) gives every bus its width, edges, layers, stations and cycles.

Spare cells
===========

The base layers carry spare cells, so that a small fix found after hand-off can be made in the metal and via layers alone. They sit in clusters on a regular grid, each cluster with what a small control fix needs.

.. list-table::
   :header-rows: 1

   * - Cell
     - In each cluster
     - Reason
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any small gate function, and a term added to an enable or a condition
   * - ``INVx2``
     - 2
     - a polarity fix, or an inverter pair spliced into a net for delay
   * - ``BUFx12f`` (LVT)
     - 1
     - drives a new wire across the strip, about 65 um, or along a channel to the next station
   * - ``HB4xp67``
     - 1
     - a hold delay cell, because a metal-only change can shorten a path and hold at FF keeps only a few ps
   * - ``XOR2x1``
     - 1
     - a parity or compare term
   * - ``AO21x1``, ``OA21x2``
     - 1 each
     - a select or a gated term in one cell
   * - ``SDFHx1`` (LVT)
     - 2
     - a new register. It is the design's own scan flip-flop, since every register resets synchronously and is scanned, so no flip-flop with an asynchronous reset is needed.
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - hold every spare input. Inputs are tied low, except the NOR2 inputs, which are tied high so that their series p-stack is off.

A cluster holds 13 spares and 2 ties, 15 cells of 2.0 um2 in two rows about 3.7 um wide. There are 13 clusters up the middle of each side channel, at 319.14 / 13 = 24.55 um pitch, one in the south band between the register-block fence and the column, one in the north band, and two inside the fence, 30 clusters in all. The two lowest channel clusters move out of the fence's width, because only the fence's own cells may stand inside it. A register at a channel's edge and halfway between two clusters lies at most about 16 um from one (10.8 um across, 12.3 um along), so every register is within 25 um of a cluster. The 390 spares are 0.9% of the 43,595 logic cells of the synthesized netlist, and with their ties the clusters add 450 cells and 60.4 um2.

The spares are fixed instances named ``spare_CLUSTER_CELL`` (for example ``spare_w03_inv_0``), with clusters ``w00`` to ``w12`` and ``e00`` to ``e12`` from the south up each channel, ``s00``, ``n00``, ``f00`` and ``f01``. Their tie nets are ``spare_CLUSTER_lo`` and ``spare_CLUSTER_hi``. They are placed after the register block is fenced and before global placement, so the logic is placed round them. Every output is open. Each gate, tie cell and tie net has dont_touch, so that no repair, resizing or buffering changes it. The spare flip-flops have none, because a dont_touch flip-flop stops the tree builder. Their clock is tied low, so they are in no clock tree and no scan chain, and the placement check fails if a spare is in a chain. On the final database the spare check compares every spare with this plan (master, place, orientation, fixed status, dont_touch, tie connections and open outputs) and measures the distance from each register to the nearest cluster.

The starting utilization stays the synthesized figure that fixed the outline (52.01%), so the outline does not move. The spares count in the final utilization and in every cell figure of the layout.

Late changes
------------

A functional change on a released database is made as an ECO. The released RTL and scripts stay as they are, a change of RTL or tests is a patch in ``eco/`` applied to a copy, and the change is a script on the released database that connects spares and changes only metal and via layers. Its routing touches only the changed nets, with every other wire held, and it has its own sign-off configuration with the same limits and a frozen table that keeps the base layers, the logic, the pins and the outline, with the used spares as the only exceptions. Release 1.3 carries a trial of this on its own routed database, which is recorded and not released.

Power
=====

M1 and M2 carry the rails. M5 and M6 straps feed the cells and the macros' M4 pins. M8 and M9 carry only power and hold the block's supply pins. The vias from M6 to M8 land on M7, so they sit on a coarse pitch of M7 straps that leaves M7 open for the buses. Static drop must stay within 3% per rail with 2 mW for each macro.

Budgets
=======

Setup is met at SS (0.63 V, 100 C) with 5% OCV and 30 ps uncertainty, and hold at SS and FF with 8 ps. Port delays are 400 ps on the west and east edges, 550 ps on the north edge and 900 ps on AHB-Lite, counted from the mean clock arrival. Every input is captured in a register next to its pin and every output is driven from a register next to its pin, so no path runs from an input pin to an output pin. With about 70 ps of clock-to-output, 30 ps of setup, 30 ps of uncertainty and up to 50 ps of skew at the port registers, an input on the west or east edge keeps about 400 ps of its 600 ps, an output about 400 ps, a north output about 250 ps and an AHB input about 850 ps. The measured margins are in the run records. At most 32% of cells are SLVT. Signals route on M1 to M7.

Speed grade 1.05 GHz
====================

Parts paired with DDR5-8400 run ``clk`` at 1.05 GHz, so one layout is signed off twice: against the block's limits at 1.000 ns and against the grade's limits at 0.952 ns. Both modes' constraints read the ``clk`` period from the variable ``CLK_PERIOD_PS``, which each sign-off configuration passes in both modes (1000 for the block, 952 for the grade). The same variable sets the bounds on ``rst_n`` and on both crossings, which are one ``clk`` period. Synthesis keeps its 1000 ps target, so the netlist and the outline derived from it are those of release 1.3, and the flow builds the layout at 952 ps from the floorplan on. ``hclk``, scan shift, the uncertainties, the derates and every other limit are the same in both grades.

The port delays are absolute times, so every ``clk`` port path loses the full 48 ps at 952 ps. Release 1.3's port slacks at SS, measured in the timing-model sessions on its final database (run 026), were:

.. list-table::
   :header-rows: 1

   * - Interface
     - At 1000 ps (ps)
     - At 952 ps (ps)
   * - West inputs
     - +133.3
     - +85.3
   * - East inputs
     - +229.4
     - +181.4
   * - North inputs
     - +102.5
     - +54.5
   * - North outputs
     - +68.7
     - +20.7

Those sessions have an ideal driver and no load at the pins, and sign-off's 10 fF on the north outputs costs about 17 ps, so the north edge is about as tight as the core paths. The port registers must sit within 47.6 ps (5% of 952 ps) of the mean arrival.

The core paths that lose the 48 ps first are the SCB release loop, the read port's SEC-DED decode and the north port paths. The loop's registers are fenced together (section *Floorplan*). After timing repair at placement and after the clock tree, the cells of every path within 40 ps of the setup margin take their fastest threshold-voltage flavour, which keeps each cell's outline. The flow holds the SLVT share under 20%, well inside the 32% allowed, so that the swap stage on the routed design keeps room. Hold is repaired with delay cells at both corners as before, and the delay cells' long nets are repaired at global routing against the 40% slew margin of the wide nets, because a delay cell drives weakly. That repair can size a delay cell up to a buffer and so take away its delay, which left an input of the leading core 2.7 ps short of hold at FF in run 039, so hold is repaired once more after it, with buffers only. Routed repair also keeps a 10% capacitance margin, because one 85 um net read 4% over its driver's limit after extraction in run 038.

The swap stage on the routed design times the extracted wires and keeps every wire and every cell in place. It stops only when setup at SS keeps 25 ps, hold at SS and FF keeps 5 ps and no pin is over its slew limit. Otherwise it swaps flavours towards those margins, and keeps the swaps only where they gained, first on slack below zero and then on slack below the margins. A margin that it cannot reach is printed with the path that holds it, and the flow goes on, because the margins are the flow's and sign-off holds the specification's limits.
