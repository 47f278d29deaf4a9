====================
donkey-chk interface
====================

This is what the block shows at its ports and registers. You can verify the block from it alone. The plan behind it, with its pipelines and derivations, is in the specification (*donkey-chk specification*).

Ports
=====

Each interface carries two lanes. Lane 0 is the older operation when both are valid, and lane 1 is never valid without lane 0. Lane k of a field of width W occupies bits ``[k*W +: W]``. A size is the log2 of the byte count (0 to 3). A mask has one bit for each byte of the 64-bit data.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 533 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, released on an ``hclk`` edge
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - scan shift enable, test mode; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - ``clk``, ``hclk``
     - scan chains 0 to 2 on ``clk``, chain 3 on ``hclk``
   * - ``lead_ld_valid``, ``lead_ld_addr``, ``lead_ld_data``, ``lead_ld_size``
     - in
     - 2, 92, 128, 4
     - ``clk``
     - retired loads of the leading core
   * - ``lead_br_valid``, ``lead_br_target``, ``lead_br_taken``
     - in
     - 2, 96, 2
     - ``clk``
     - retired branch outcomes
   * - ``lead_st_valid``, ``lead_st_addr``, ``lead_st_data``, ``lead_st_mask``
     - in
     - 2, 92, 128, 16
     - ``clk``
     - retired stores
   * - ``lead_ld_ready``, ``lead_br_ready``, ``lead_st_ready``
     - out
     - 1 each
     - ``clk``
     - permission for up to two of that kind in the next cycle
   * - ``trail_st_valid``, ``trail_st_addr``, ``trail_st_data``, ``trail_st_mask``
     - in
     - 2, 92, 128, 16
     - ``clk``
     - retired stores of the trailing core
   * - ``trail_st_ready``
     - out
     - 1
     - ``clk``
     - permission for up to two trailing stores in the next cycle
   * - ``trail_ld_valid``, ``trail_ld_addr``, ``trail_ld_size``
     - in
     - 2, 92, 4
     - ``clk``
     - trailing load requests
   * - ``trail_ld_ready``
     - out
     - 1
     - ``clk``
     - permission for up to two requests in the next cycle
   * - ``trail_lv_valid``, ``trail_lv_data``, ``trail_lv_error``
     - out
     - 2, 128, 2
     - ``clk``
     - load values, in request order
   * - ``trail_br_valid``, ``trail_br_target``, ``trail_br_taken``
     - out
     - 2, 96, 2
     - ``clk``
     - branch outcomes, in program order
   * - ``trail_br_credit``
     - in
     - 2
     - ``clk``
     - each bit high returns one branch-outcome credit
   * - ``l2_st_valid``, ``l2_st_addr``, ``l2_st_data``, ``l2_st_mask``
     - out
     - 2, 92, 128, 16
     - ``clk``
     - released stores, in program order
   * - ``l2_credit``
     - in
     - 2
     - ``clk``
     - each bit high returns one L2 credit
   * - ``l2_link_rst_n``
     - in
     - 1
     - ``clk``
     - link reset, active low, asserted with the L2 slice's own reset
   * - ``fault``
     - out
     - 1
     - ``clk``
     - to the recovery controller, high until ``rst_n``
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hmastlock``, ``hready``, ``hwdata``
     - in
     - 1, 12, 2, 1, 3, 3, 4, 1, 1, 32
     - ``hclk``
     - AHB-Lite subordinate inputs
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - ``hclk``
     - AHB-Lite subordinate outputs

Parameters: ``LVQ_BANKS`` (4 to 6, default 5), ``L2_CREDITS`` (12 to 60, default 16), ``BOQ_CREDITS`` (12 to 60 in steps of 4, default 16). ``l2_link_rst_n`` must be asserted at power-on and after scan.

Operation
=========

Ready and valid
---------------

A ``*_ready`` output that is high in cycle c permits the sender to present up to two operations in cycle c+1, whatever ``ready`` shows in cycle c+1. An operation presented without that permission is a protocol error, and the block's behaviour is then not defined. A lane is presented when its ``valid`` bit is high. Lane 1 without lane 0 is a protocol error.

The block never loses an operation that was presented with permission, except one that ``rst_n`` discards (section *Resets*). It holds ``ready`` low while the logic behind the port is in reset and while it cannot take six more operations.

Leading core
------------

Each load, branch outcome and store presented on the west edge enters its queue in program order (lane 0 before lane 1, earlier cycles first). ``lead_ld_ready``, ``lead_br_ready`` and ``lead_st_ready`` are high in cycle c+1 only while the queue is enabled, the block is out of reset and configured, and the queue's limit less its occupancy is at least 6. The occupancy counts every operation presented up to cycle c-1 that its consumer has not yet freed. Every ready, leading or trailing, is also high whenever its rule allows, and it counts an entry or a request place as freed no later than the cycle in which its value, outcome or store leaves the block (on ``trail_lv_*``, ``trail_br_*`` or ``l2_st_*``). After ``rst_n`` the leading readies stay low until the block has been configured (within 40 ``clk`` cycles of the reset's end with ``hclk`` running and ``hresetn`` high). ``trail_ld_ready`` rises as soon as the read port is out of reset, and ``trail_st_ready`` once the block is also configured.

Trailing loads
--------------

The n-th trailing load request is matched with the n-th leading load. The block returns its value on ``trail_lv_*`` in request order, one lane for each request (lane 0 for the older of the cycle). ``trail_lv_data`` carries the leading load's 64-bit data, corrected. ``trail_lv_error`` is high on that lane when the trailing address or size differs from the leading one, or when the entry had an uncorrectable or tag error. The data of a lane with an error is not defined, and ``fault`` follows.

A request is served 5 cycles after it is presented (``trail_lv_valid`` in cycle c+5 for a request in cycle c) when its leading load was presented at least 2 cycles before it. Otherwise it is served 5 cycles after the cycle in which that lead would have been met. The trailing core takes every value that the block returns.

Branch outcomes
---------------

The block pushes the n-th leading branch outcome to the trailing core as its n-th outcome on ``trail_br_*``, in order, two at most a cycle, and only while it holds a credit for each. It holds ``BOQ_CREDITS`` credits after ``rst_n`` and takes one for each outcome pushed. Each ``trail_br_credit`` bit that is high returns one. The trailing core must be reset together with the block by ``rst_n``. The outcome of a leading branch presented in cycle c can appear in cycle c+7. An outcome whose entry had an uncorrectable or tag error is still pushed, with its fields as read, and ``fault`` follows.

Stores
------

The n-th trailing store is compared with the n-th leading store: address, mask, and the data bytes whose mask bit is set. If they match, the store is released on ``l2_st_*`` with the leading copy's address, data and mask. Stores leave in program order, two at most a cycle, and only against L2 credits. A matched trailing store leaves in cycle c+3 for a store presented in cycle c, when its leading store was presented at least 5 cycles before it and a credit is free.

The block holds ``L2_CREDITS`` credits at the first link reset and takes one for each store released. Each ``l2_credit`` bit that is high returns one, in any cycle, also while ``rst_n`` is low. The count of credits that the L2 holds survives ``rst_n`` and ``hresetn``. After ``rst_n`` alone the block again holds exactly ``L2_CREDITS`` less the credits that the L2 still holds. Only ``l2_link_rst_n`` low clears that count, and it must be low only while ``rst_n`` is low.

Faults
------

A fault is one of the eight kinds below. A store fault (kinds 1 to 3) is found in the cycle in which the compare stage takes it, two cycles before the store would have been on ``l2_st_valid``, and reaches the north band in the next cycle. For a trailing store presented in cycle c with a lead of 5 or more and a credit free, that is cycle c+1. A store mismatch is found when both copies meet at the compare, whether or not a credit is free, and on lane 1 only in a cycle in which lane 0 is released. A north fault (kinds 4 to 8) is found, and reaches the north band, in the cycle in which its lane's ``trail_lv_valid`` or ``trail_br_valid`` is high.

The first fault of a cycle stops store release. A store mismatch or an SCB error on lane k releases only the lanes below k of that cycle and nothing later. A north fault stops the north output in the cycle in which it is found, so stores shown on ``l2_st_*`` in that cycle still leave and none leave from the next cycle. ``fault`` rises 3 cycles after the fault reaches the north band, which is 4 cycles after a store fault is found (c+5 in the example above) and 3 cycles after a north fault is found, and it stays high until ``rst_n``. Release stays frozen until ``rst_n``. Queues keep running. After a north fault the compare stage goes on comparing and releasing against its credits into the stopped north output, which drops those stores (they leave the SCB's occupancy), and a store fault found then still sets its status bit.

Each copy holds all 64 data bits as presented, bytes whose mask bit is clear included. A field that the table does not give (the data of a BOQ record, copy B of kinds 7 and 8) reads as 0.

.. list-table::
   :header-rows: 1

   * - Code
     - Kind
     - Copy A
     - Copy B
   * - 1
     - store mismatch
     - leading store
     - trailing store
   * - 2
     - SCB uncorrectable error
     - leading store as read, uncorrected
     - trailing store if one was compared in that cycle, else zero
   * - 3
     - SCB tag error
     - leading store as read
     - as for kind 2
   * - 4
     - trailing load address or size mismatch
     - leading load (address, size, data)
     - trailing request (address, size; data zero)
   * - 5
     - LVQ uncorrectable error
     - leading load as read, uncorrected
     - trailing request
   * - 6
     - LVQ tag error
     - leading load as read
     - trailing request
   * - 7
     - BOQ uncorrectable error
     - outcome as read (target bits 45:0 in the address field; taken in bit 0 and target bits 47:46 in bits 2:1 of the mask or size field)
     - zero
   * - 8
     - BOQ tag error
     - as for kind 7
     - zero

Two faults in one cycle in one band: the lower lane is logged. On one lane an uncorrectable error is logged before a tag error, and a tag error before a mismatch. An LVQ fault and a BOQ fault in one cycle: the LVQ fault is logged, whatever their lanes. A store fault found in cycle d and a north fault found in cycle d or d+1: the order is free, and either may be logged. Every kind that occurs sets its status bit, but each lane counts only its first kind in that order, so a lane whose entry is uncorrectable or has a tag error counts no mismatch.

Error injection
---------------

Writing ``INJECT`` with bit 31 set arms one injection: the chosen bits of the codeword of the next entry written to the chosen queue (its lane 0 if two are written in that cycle) are flipped after encoding. ``INJECT`` bit 31 reads 1 until the injection has been applied, also while it waits through ``rst_n``. A write while an injection is armed replaces it. A write with bit 31 clear changes the fields, also those of an armed injection, and neither arms nor cancels. An entry written within 24 ``clk`` cycles of such a write may take either set of fields.

``hresetn`` cancels an armed injection, although an entry written in the first 8 ``clk`` cycles after ``hresetn`` falls may still take it. ``rst_n`` cancels an injection that the ``clk`` side has already taken, which is one armed by a write made at least 24 ``clk`` cycles before ``rst_n`` falls. An arming write made while ``rst_n`` is low, at least 24 ``clk`` cycles before it rises, is applied to the first entry written to its queue after the reset. An arming write made in the last 24 ``clk`` cycles before ``rst_n`` falls is either cancelled or applied once, to the first entry written to its queue after the reset.

For the BOQ only bits 5:0 of each bit index count. One flipped bit is corrected when the entry is read and counts one correctable error. Two flipped bits make an uncorrectable error. Two equal indices flip one bit twice and leave the entry intact.

Registers
=========

The register block is an AHB-Lite subordinate on ``hclk`` with zero wait states. Only 32-bit accesses at word addresses are allowed. Any other size or alignment gets a two-cycle ERROR response and has no effect. An address that is not listed reads as zero and ignores writes. Bits outside the listed fields read as 0 and ignore writes. A write takes effect at the end of its data phase, so a read in the next transfer returns the new value. ``hburst``, ``hprot`` and ``hmastlock`` are not used.

Status registers (marked S) are snapshots of ``clk``-domain state, renewed at least every 24 ``clk`` cycles and at most 40 cycles old when read, also while ``rst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0xDC01_1045 (defaults)
     - [31:16] 0xDC01, [15:8] ``L2_CREDITS``, [7:4] ``BOQ_CREDITS`` / 4, [3:0] ``LVQ_BANKS``
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0007
     - [0] LVQ enable, [1] BOQ enable, [2] SCB enable
   * - 0x008
     - ``LVQ_LIMIT``
     - RW
     - capacity
     - [10:0] occupancy limit of the LVQ
   * - 0x00C
     - ``BOQ_LIMIT``
     - RW
     - 256
     - [8:0] occupancy limit of the BOQ
   * - 0x010
     - ``SCB_LIMIT``
     - RW
     - 256
     - [8:0] occupancy limit of the SCB
   * - 0x014
     - ``INJECT``
     - RW
     - 0
     - [1:0] queue (0 LVQ, 1 BOQ, 2 SCB; 3 selects no queue, so such an injection is never applied and bit 31 reads 1 until a write or a reset replaces or cancels it), [8:2] first bit, [15:9] second bit, [16] flip the second bit too, [31] armed (write 1 to arm)
   * - 0x018
     - ``STATUS``
     - RO (S)
     - 0
     - [0] ``fault``, [8:1] kinds seen since ``rst_n`` (bit k for code k), [9] configured, [10] L2 link ready (the release path has received its credit figure since ``rst_n``)
   * - 0x01C
     - ``LVQ_COUNT``
     - RO (S)
     - 0
     - [10:0] LVQ occupancy
   * - 0x020
     - ``BOQ_COUNT``
     - RO (S)
     - 0
     - [8:0] BOQ occupancy
   * - 0x024
     - ``SCB_COUNT``
     - RO (S)
     - 0
     - [8:0] SCB occupancy
   * - 0x028
     - ``LVQ_CE``
     - RO (S)
     - 0
     - [15:0] correctable errors of the LVQ, saturating
   * - 0x02C
     - ``BOQ_CE``
     - RO (S)
     - 0
     - [15:0] correctable errors of the BOQ
   * - 0x030
     - ``SCB_CE``
     - RO (S)
     - 0
     - [15:0] correctable errors of the SCB
   * - 0x034
     - ``L2_HELD``
     - RO (S)
     - 0
     - [5:0] credits that the L2 holds
   * - 0x040
     - ``LOG_CTRL``
     - RW
     - 0
     - [0] log valid (read); write 1 to bit 0 to clear the log
   * - 0x044
     - ``LOG_INFO``
     - RO
     - 0
     - [3:0] kind, [4] lane, [18:8] entry sequence number, [31:23] sequence number of the oldest store that had not left the north edge
   * - 0x048
     - ``LOG_A_ADDR_LO``
     - RO
     - 0
     - copy A address [31:0]
   * - 0x04C
     - ``LOG_A_ADDR_HI``
     - RO
     - 0
     - [13:0] copy A address [45:32], [23:16] copy A mask or size
   * - 0x050
     - ``LOG_A_DATA_LO``
     - RO
     - 0
     - copy A data [31:0]
   * - 0x054
     - ``LOG_A_DATA_HI``
     - RO
     - 0
     - copy A data [63:32]
   * - 0x058 to 0x064
     - ``LOG_B_*``
     - RO
     - 0
     - copy B, laid out as copy A

A limit below 6 acts as 6, and one above the capacity acts as the capacity. A limit register reads back its field as written. Sequence numbers in ``LOG_INFO`` are the queue's own, in its mixed radix: for the LVQ ``{lap, row[6:0], bank[2:0]}``, for the BOQ and the SCB ``{lap, row[6:0], bank}`` in bits [8:0]. The release figure is the SCB sequence number, in the same form, of the oldest store that had not left the north edge when the fault reached the north band, so every store before it has left. It is 0 if none has left since ``rst_n``.

The log takes the first fault found while no record waits (see *Meeting on one address or resource*), even while the readable log is full. Such a record waits and reaches the readable log after the next clear, although its fault was found before that clear. At most one record waits, and faults found while it waits are not logged. Software that has read a record A, cleared the log and then reads a record B tells whether B waited by two tests, each of which decides in one direction only:

- Release figure (``LOG_INFO[31:23]``). Release stops at the first fault after ``rst_n`` and stays stopped until the next ``rst_n``, which starts the figure and the entry sequence numbers from 0 again. Every fault found between two ``rst_n`` therefore carries one release figure. If B's figure differs from A's, B's fault was found after an ``rst_n`` that followed A's fault.
- ``STATUS[0]``. A fault found since the last ``rst_n`` holds ``fault`` high from before its record reaches the readable log, so ``STATUS[0]`` reads 1 in every read made at least 24 ``hclk`` cycles after ``LOG_CTRL[0]`` first reads 1 for B. If such a read gives 0, B's fault was found before the last ``rst_n``, and if software cleared the log after that ``rst_n``, B waited.

After recovery, with the log read and cleared after recovery's ``rst_n``, a B that has A's release figure and reads ``STATUS[0]`` as 0 is a fault of A's run found after A, and it waited. If both are of one queue (kinds 1 to 3, 4 to 6, or 7 and 8), B's entry sequence number then comes after A's. When B has A's release figure and ``STATUS[0]`` reads 1, the fields cannot tell a waiting record from a new one, because a run after the ``rst_n`` can reach the same release figure and entry numbers again; a fault has then been found since the ``rst_n`` either way.

Meeting on one address or resource
===================================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A read and a write of one queue slot in one cycle
     - Cannot happen. A slot is read only at an edge after its write, and written again only after its read has been issued and its free has reached the retire capture.
   * - Two lanes of one cycle on one macro
     - Cannot happen. Consecutive entries lie in different banks, also across the wrap from the last bank to bank 0.
   * - Two faults in one cycle
     - One record, chosen as in *Faults*. Both kinds set their status bits.
   * - A fault while the readable log is full and no record waits
     - ``fault`` rises and the kind's status bit is set. The fault's record waits behind the full readable log and reaches it after software clears it, although the fault was found before the clear. How software tells it from a fault found after the clear is given under *Registers*.
   * - A fault while a record waits (from the capture of a record until at most 16 ``clk`` cycles after it has been copied into the readable log)
     - ``fault`` rises and the kind's status bit is set. The fault is not logged.
   * - A limit write during traffic
     - Takes effect within 24 ``clk`` cycles. No operation already permitted is lost. A limit below the occupancy holds ``ready`` low until the queue drains below it.
   * - A log clear in the same ``hclk`` cycle as a new record's arrival
     - The clear takes effect first, and the waiting record is copied in a later cycle. No record is lost.
   * - Writing ``INJECT`` while an injection is armed
     - The new value replaces the armed one, unless the old one has already been applied, in which case the new one arms afresh.
   * - Two AHB transfers, a write and then a read of the same register
     - The read returns the written value.
   * - ``l2_credit`` while ``rst_n`` is low
     - Counted; after the reset the block holds ``L2_CREDITS`` less the credits still held.
   * - ``trail_br_credit`` while ``rst_n`` is low
     - Ignored; the push restarts with ``BOQ_CREDITS``.
   * - A trailing load request before its leading load
     - Waits until the leading load has been presented 2 cycles; values stay in order.
   * - A trailing store before its leading store
     - Waits in the trailing store queue; ``trail_st_ready`` falls when it fills.
   * - ``rst_n`` while a record is on its way to the register block
     - The record is kept and reaches the readable log. Only ``hresetn`` clears it.
   * - ``rst_n`` before ``fault`` has risen for a fault
     - That fault may be lost.
   * - ``hresetn`` alone
     - The registers return to their reset values and the log is cleared. The ``clk`` side keeps running and takes the reset configuration within 24 ``clk`` cycles of the reset's end.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What the other domain sees
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - The register block and both of its handshakes with the ``clk`` domain keep running. A register written while ``rst_n`` is low takes effect within 24 ``clk`` cycles, as at any time, so the configuration that the block takes after the reset contains every write made at least 24 ``clk`` cycles before the reset ends. A status read made while ``rst_n`` is low and at least 44 ``clk`` cycles after it fell (4 cycles for the reset to reach the logic, and the 40-cycle age limit) shows the reset state of the ``clk`` domain. ``STATUS`` then reads 0, bit 10 included, because link ready is set again only after the reset, when the release path has its credit figure. The occupancy and correctable-error registers read 0, and ``L2_HELD`` keeps its figure. The log and the configuration registers are kept.
   * - ``hresetn`` alone
     - 4 ``hclk`` cycles
     - The ``clk`` domain keeps running and, within 24 ``clk`` cycles of the reset's end, takes the configuration's reset values. The log is cleared at both ends.
   * - both
     - both lengths
     - As both alone, in any overlap.

No port accepts a transfer while the logic behind it is in reset. ``rst_n`` reaches that logic through a two-stage synchronizer, and the north band through one more station, so each port's logic enters reset a few cycles after ``rst_n`` falls and its ready follows its usual rule until then. Counting as cycle 0 the ``clk`` cycle in which ``rst_n`` falls, these outputs may still be high in the first cycles of ``rst_n`` and are low from the cycle given until ``rst_n`` has risen:

.. list-table::
   :header-rows: 1

   * - Output
     - May be high in cycles
     - Low from cycle
   * - ``lead_ld_ready``, ``lead_br_ready``, ``lead_st_ready``, ``trail_st_ready``
     - 0 to 2 (3 cycles)
     - 3
   * - ``trail_ld_ready``
     - 0 to 3 (4 cycles)
     - 4
   * - ``trail_lv_valid``, ``trail_br_valid``, ``l2_st_valid``, ``fault``
     - 0 to 3 (4 cycles)
     - 4

A ready that is high in one of those cycles permits a transfer in the next cycle, as always. The block discards such a transfer: the reset clears the registers that take it, at the edge that captures it or within two cycles after, together with everything else in flight, and nothing of it comes out after the reset. These cycles come before the logic behind the port is in reset, so the rule of the first sentence holds: every ready is low from its cycle above until ``rst_n`` has risen, the leading readies and ``trail_st_ready`` stay low until the block is configured after it, and the register block ignores the bus while ``hresetn`` is low. The load values and branch outcomes of cycles 0 to 3 belong to operations presented before the reset, and a trailing core that is itself in reset may drop them; the branch push holds ``BOQ_CREDITS`` credits again after the reset. The stores of cycles 0 to 3 leave for the L2 as in any cycle and count in the credits that the L2 holds. The figures hold wherever in cycle 0 ``rst_n`` falls, for a fall that the synchronizer takes at the edge that ends cycle 0; a fall within that flip-flop's setup and hold window may be taken one edge later, which adds one cycle to every figure. A transfer in the first cycle that its ready permits after ``rst_n``, and an AHB transfer in the first ``hclk`` cycle after ``hresetn``, are taken.
