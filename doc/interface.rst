=========================
sweetpea-ceq interface
=========================

This page gives what is seen at the ports and registers of ``ceq``.
Behaviour inside the block, formats of the arithmetic and the reset sequence are in *sweetpea-ceq design plan*.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, 100 MHz
   * - ``clk_axi``
     - in
     - 1
     -
     - north
     - AXI clock, 50 MHz, rising edges on every other ``clk_core`` rising edge
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - core domain reset, active low, at least 8 ``clk_core`` cycles
   * - ``rst_axi_n``
     - in
     - 1
     - async
     - north
     - AXI domain reset, active low, at least 4 ``clk_axi`` cycles
   * - ``in_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - an RE is offered
   * - ``in_ready``
     - out
     - 1
     - ``clk_core``
     - west
     - the block takes the RE in this cycle if ``in_valid`` is high
   * - ``in_data``
     - in
     - 48
     - ``clk_core``
     - west
     - the RE and its markers (table below)
   * - ``out_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - a combined RE is on ``out_data``
   * - ``out_last``
     - out
     - 1
     - ``clk_core``
     - east
     - the final RE of the combined subframe
   * - ``out_data``
     - out
     - 64
     - ``clk_core``
     - east
     - numerator I [63:42], numerator Q [41:20], denominator [19:0]
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``
     - in, out, in, in
     -
     - ``clk_axi``
     - north
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``clk_axi``
     - north
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``clk_axi``
     - north
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``
     - in, out, in, in
     -
     - ``clk_axi``
     - north
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``clk_axi``
     - north
     - read data channel
   * - ``irq``
     - out
     - 1
     - ``clk_axi``
     - north
     - level interrupt, active high
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - scan enable; 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 1 during scan test; bypasses the reset synchronizers; 0 in functional operation
   * - ``scan_in[7:0]``
     - in
     - 8
     - both
     - north
     - scan chain inputs; chain 7 is on ``clk_axi``
   * - ``scan_out[7:0]``
     - out
     - 8
     - both
     - north
     - scan chain outputs; low in the RTL, where the chains are not yet stitched

Every output is driven by a flop.
``in_data`` goes straight into flops, and ``in_valid`` passes through a few gates into ``in_ready`` and the settings load, since the active set is loaded at the edge that takes a transmission's first RE.

Input stream
============

.. list-table:: ``in_data``
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - Q, signed
   * - [31:16]
     - I, signed
   * - [38:32]
     - subcarrier, 0 to ``N - 1``
   * - [42:39]
     - OFDM symbol, 0 to 13
   * - [43]
     - reference RE
   * - [44]
     - last RE of a subframe
   * - [45]
     - last RE of a group
   * - [46]
     - last RE of a group that a frequency hop follows
   * - [47]
     - last RE of the last group of the transmission

An RE is transferred in a cycle where ``in_valid`` and ``in_ready`` are both high at the rising edge of ``clk_core``.
The demapper must hold ``in_valid`` and ``in_data`` until the transfer, as usual for valid/ready.
The REs of a subframe come in symbol order and, inside a symbol, in subcarrier order, all ``14 * N`` of them.
``in_ready`` may be high while ``in_valid`` is low.

``in_ready`` is low:

* while the core domain is in reset, and up to 10 cycles after ``rst_core_n`` rises;
* in the cycle after the transfer of a group's closing RE, and from then on until no build or pass is pending or running, so the first RE of every group waits for that;
* at no other time.

When ``in_ready`` rises again after a group's close, it stays high until the next group's close.

Output stream
=============

``out_valid`` is high for ``K`` consecutive cycles once per transmission, during the pass of its last subframe, with ``out_last`` on the ``K``-th.
There is no ready, so the LLR demapper must take one RE per cycle.
REs come in pass order, which is the input order of the data REs of one subframe: symbols ``FIRST_SYMBOL`` to 13, subcarriers ascending, reference REs left out.
``out_data`` holds the combined numerator I in [63:42] and Q in [41:20] (22-bit signed) and the denominator in [19:0] (20-bit unsigned).
``out_last`` and ``out_data`` are 0 whenever ``out_valid`` is low.
The burst of a transmission starts within 4,000 cycles of the transfer of its closing RE.

AXI4-Lite slave
===============

The slave serves one access at a time.
It accepts a write only when both the address and data channels are valid, raising ``s_axi_awready`` and ``s_axi_wready`` together for one cycle.
When a read and a complete write are both waiting in the same cycle, the read goes first.
``s_axi_awprot`` and ``s_axi_arprot`` are ignored.
A write whose ``s_axi_wstrb`` is not ``4'b1111`` answers SLVERR and changes nothing, since every register is written as a whole word.
This holds for every address, including ``MARKER_ERRORS`` and the read-only registers.
Addresses are byte addresses, and bits [1:0] are ignored.
A response waits for ``s_axi_bready`` or ``s_axi_rready`` as long as needed, and the next access is accepted only after it.
``s_axi_bresp``, ``s_axi_rresp`` and ``s_axi_rdata`` are 0 whenever their valid signal is low.

While the core domain is in reset, as the AXI slave sees it, the slave accepts no access.
An access that it accepted before the core domain entered reset and that has had no answer from the register file is answered with SLVERR, and a read returns 0.
While the AXI domain itself is in reset all ready and valid outputs are low and ``irq`` is low.

Registers
=========

Words are 32 bits.
Bits not listed read 0 and are ignored on write.
Unmapped addresses answer SLVERR, and a read of one returns 0.
A write to a read-only register answers OKAY and changes nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0xCE01_0104
     - block code 0xCE01 in [31:16], register version (1) in [15:8], ``TAPS`` (4) in [7:0]
   * - 0x004
     - ``STATUS``
     - RO
     - 0x1
     - [0] idle, [1] receiving (a transmission is open), [2] processing (a build or pass is pending or running)
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] DONE, a transmission's last RE has left the east port; [1] MARKER_ERROR, a malformed RE was taken
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [1:0], one enable for each ``IRQ_STATUS`` bit
   * - 0x010
     - ``NEXT_MODE``
     - RW
     - 0
     - [0] MODE (0 NB-IoT, 1 LTE-M), [5:4] GROUP_LOG2, [10:8] REF_SHIFT, [14:12] FIRST_SYMBOL
   * - 0x014
     - ``NEXT_GROUPS``
     - RW
     - 0
     - [10:0] GROUPS_MINUS_1, 0 to 2,047
   * - 0x018
     - ``ACTIVE_MODE``
     - RO
     - 0
     - the active set, fields as ``NEXT_MODE``
   * - 0x01C
     - ``ACTIVE_GROUPS``
     - RO
     - 0
     - the active set, fields as ``NEXT_GROUPS``
   * - 0x020
     - ``MARKER_ERRORS``
     - RO, clear on write
     - 0
     - [15:0] malformed REs taken, saturating at 0xFFFF; any accepted write clears it
   * - 0x100 + 8r
     - ``WEIGHT_LO(r)``, r = 0 to 14
     - RW (idle only)
     - 0
     - [11:0] tap 0, [27:16] tap 1
   * - 0x104 + 8r
     - ``WEIGHT_HI(r)``, r = 0 to 14
     - RW (idle only)
     - 0x400
     - [11:0] tap 2, [27:16] tap 3

Taps 0 to 3 weight the estimates of groups ``n - 2`` to ``n + 1`` for a subframe of group ``n``, and the rows are ordered by group size and place (*sweetpea-ceq design plan*, section Time weights).
A weight field reads back as its 12-bit value without sign extension.
Reads of ``WEIGHT_LO`` and ``WEIGHT_HI`` return the table, not the staging register.
After reset every row holds 1024 (1.0) on tap 2 and 0 on the other taps, so each subframe uses its own group's estimate until software loads a table.
The staging register resets to 0.
A build with ``TAPS`` = 3 has no tap 3. Its ``ID`` reads 0xCE01_0103, its taps 0 to 2 weight groups ``n - 1`` to ``n + 1``, its reset rows hold 1024 on tap 1, and the [27:16] field of ``WEIGHT_HI`` reads 0 and ignores writes.

The version field counts revisions of what software can see: it goes up by one with each change to a register, a field or the block's behaviour, and reads 1 in releases 1.0 to 1.2.
Layout-only releases leave it alone.
Each bit of the version and ``TAPS`` fields comes from a tie cell of its own, so a metal-only change can set the version together with the fix that it marks (*sweetpea-ceq integration notes*, section Metal-only changes).

A malformed RE shows in ``MARKER_ERRORS`` and ``IRQ_STATUS.MARKER_ERROR`` within 8 ``clk_core`` cycles of its transfer.
``IRQ_STATUS.DONE`` is set within 4 ``clk_core`` cycles after the RE with ``out_last`` leaves the east port, and ``STATUS.idle`` does not rise before it is set.

``NEXT_MODE`` accepts only a valid set: GROUP_LOG2 0 to 3 and FIRST_SYMBOL 0 to 3 for NB-IoT, GROUP_LOG2 0 to 1 and FIRST_SYMBOL 1 to 4 for LTE-M, REF_SHIFT 0 to 5.
A write of any other value answers SLVERR and changes nothing.

``irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)``, registered on ``clk_axi``, so it follows a change of either register within two ``clk_axi`` cycles.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - requests in one cycle
     - outcome
   * - ``IRQ_STATUS`` write of 1 to a bit, and the event that sets it
     - the bit is set (the event wins)
   * - ``MARKER_ERRORS`` write, and a malformed RE
     - the count is 1
   * - ``NEXT_MODE`` or ``NEXT_GROUPS`` write, and the first RE of a transmission
     - the active set takes the old next set; the write serves the following transmission
   * - ``WEIGHT_LO`` or ``WEIGHT_HI`` write, and a pass or build running, or a transmission open
     - SLVERR, table and staging register unchanged
   * - ``WEIGHT_HI`` write while idle, and the first RE of a transmission
     - the row is written, and the transmission uses it
   * - ``WEIGHT_LO(r)`` then ``WEIGHT_HI(s)`` with r not equal to s
     - row s takes the staged low word; software must write the two words of one row in turn
   * - an AXI read and an AXI write both waiting
     - the read first
   * - an AXI access in flight and ``rst_core_n`` asserted
     - SLVERR (read data 0) if the register file had not answered before the core domain entered reset, otherwise its answer; a write that was answered has landed, and the core reset clears it anyway
   * - an AXI access in flight and ``rst_axi_n`` asserted
     - no response; a write already performed stays whole, otherwise it is not performed
   * - a group's first RE offered while a build or pass is pending or running
     - held until they end (``in_ready`` low)

Software sequence
=================

1. Wait for ``STATUS.idle`` and write the weight table, row by row, ``WEIGHT_LO`` before ``WEIGHT_HI``.
2. Write ``NEXT_MODE`` and ``NEXT_GROUPS`` for the next transmission at any time before its first RE.
3. Enable the interrupts wanted in ``IRQ_ENABLE``.
4. On ``irq``, read ``IRQ_STATUS`` and write back the bits that were handled.
