=============================
sweetpea-ceq design plan
=============================

sweetpea-ceq is the repetition channel-estimation and combining block of the NB-IoT/LTE-M modem.
It takes resource elements (REs) from the resource-element demapper on its west edge, estimates the channel from the reference REs of each group of repeated subframes, equalizes every data RE with that estimate and adds the results over all repetitions of a transmission.
On the last repetition it streams the per-RE sums to the LLR demapper on its east edge.
It is one flat hard macro, ``ceq``, in IHP SG13G2 with eight SRAM macros, closed at 100 MHz at the slow corner (1.08 V, 125 C).
The block handles one receive antenna and antenna port 0.

This document is the specification.
The ports and registers are in *sweetpea-ceq interface*, and the review record is in *sweetpea-ceq design review*.

Terms
=====

A *transmission* is one subframe's content sent ``R`` times.
Consecutive repetitions are grouped into *groups* of ``G`` subframes (1, 2, 4 or 8 for NB-IoT, 1 or 2 for LTE-M), over which the channel is taken as constant, so the reference REs of a group are summed into one estimate.
A transmission has ``GROUPS`` groups, so ``R = GROUPS * G``.
The *place* of a subframe is its index inside its group, 0 to ``G - 1``.
A frequency *hop* between two groups of a transmission restarts the channel history.
A *segment* is a run of groups of one transmission with no hop inside it.

``N`` is the number of subcarriers in use (12 for NB-IoT, 72 for LTE-M) and ``P = N / 2`` the number of subcarrier pairs.
``TAPS`` is the interpolator's tap count, a ``localparam`` of ``ceq_pkg``.
The block is built with 4 taps and eight SRAMs, the planned size (see *Tap count* under *Floorplan*).
Everything below is written in terms of ``TAPS`` and holds for 3 taps as well.

Normal operation
================

The demapper sends every RE of each subframe, symbols 0 to 13 in order and, inside a symbol, subcarriers 0 to ``N - 1`` in order, so a subframe is ``14 * N`` REs (168 for NB-IoT, 1,008 for LTE-M).
The block counts positions itself, so it always knows the symbol, subcarrier, place and group of the RE it takes.
The fields and markers that come with each RE are checked against that count (see *Marker checks*).

For each accepted RE:

* A reference RE (by the pattern below) is added into the reference sum of its frequency position in the history bank that its group owns.
* A data RE of a symbol at or after the first data symbol is written into the delay buffer that its group owns.
* Any other RE (a control RE before the first data symbol) is dropped.

When a group closes, the estimate builder turns its sums into one estimate per subcarrier, in the same bank.
Then the passes that the close has made ready run one after the other.
A pass walks the data REs of one group, subframe by subframe, reads each RE from the delay buffer and the estimates of its subcarrier from every bank that holds a valid tap, interpolates in time, equalizes, and adds the result into the combiner.
The first subframe of a transmission starts the combiner sums afresh, and the last one streams the sums out of the east port, one RE per cycle.

Which passes a close starts
---------------------------

The pass of group ``n`` needs the estimate of group ``n + 1``, so it normally starts when group ``n + 1`` closes.
A group that ends its segment (it closes with a hop marker, or it is the last group of the transmission) has no later group in its history, so its own pass follows at once.
The close of group ``n`` therefore starts, in this order:

1. the build of group ``n``,
2. the pass of group ``n - 1``, if group ``n - 1`` is in the same segment,
3. the pass of group ``n``, if group ``n`` ends its segment.

Flow control
------------

The first RE of every group is held (``in_ready`` low) until no build or pass is pending or running.
Every other RE is taken at one per cycle.
This one rule keeps three resources safe.
The delay-buffer macro that group ``n + 2`` writes is the one that the pass of group ``n`` reads.
The history bank that group ``n + TAPS`` claims is the one that the passes up to group ``n + TAPS - 2`` read.
The settings that a new transmission latches are the ones that the passes of the previous transmission use.
The cost is that passes and input never overlap.
On air, the demapper delivers each OFDM symbol after it is received, so the first RE of the next group comes one symbol time (about 71 us, 7,100 cycles) after the closing RE.
The build and passes after a close take at most about 3,900 cycles (see *Throughput*), so the hold only acts on a test stream sent without gaps.

Reference pattern
=================

The reference REs are port 0's cell reference signals for LTE-M and the narrowband reference signals for NB-IoT, with the known reference symbol already removed by the demapper, so each reference RE is a raw channel sample.
``REF_SHIFT`` (``v``, 0 to 5) is the cell's frequency shift.

.. list-table::
   :header-rows: 1

   * - mode
     - reference symbols
     - subcarriers in symbols of the first kind
     - subcarriers in symbols of the second kind
   * - NB-IoT
     - 5, 12 (first kind), 6, 13 (second kind)
     - ``sc mod 6 = v``
     - ``sc mod 6 = (v + 3) mod 6``
   * - LTE-M
     - 0, 7 (first kind), 4, 11 (second kind)
     - ``sc mod 6 = v``
     - ``sc mod 6 = (v + 3) mod 6``

Every reference RE then lies on a subcarrier with ``sc mod 3 = u``, where ``u = v mod 3``.
Its *position* is ``p = sc div 3``, 0 to ``NP - 1`` with ``NP = N / 3`` (4 for NB-IoT, 24 for LTE-M).
Each position receives exactly two reference REs per subframe, so ``2 * G`` per group.
The first reference RE of a position in a group is the one in place 0 in the first symbol of its kind (symbol 5 or 6 for NB-IoT, 0 or 4 for LTE-M).

A data RE is every RE of symbols ``FIRST_SYMBOL`` to 13 that is not a reference RE.
With ``K`` data REs per subframe, ``K`` is 160 for NB-IoT with ``FIRST_SYMBOL = 0`` and 900 for LTE-M with ``FIRST_SYMBOL = 1``, the largest cases.
``K`` is always even, since ``N`` and the reference count of every symbol are even.

Arithmetic
==========

All values are two's complement unless marked unsigned.
``rnd(x, s)`` is rounding half up by ``s`` bits, ``floor((x + 2^(s-1)) / 2^s)``, which is an arithmetic shift of ``x + 2^(s-1)``.
``sat_b(x)`` clamps ``x`` to the ``b``-bit signed range, and ``satu_b(x)`` to 0 to ``2^b - 1``.
A complex value is handled as its I and Q parts, each with the same rule.

.. list-table:: Rounding and saturation points
   :header-rows: 1

   * - step
     - formula
     - result
   * - reference sum
     - ``S[p] = sum of the 2G reference REs of position p``
     - 24 bits, cannot overflow (at most ``16 * 2^15``)
   * - scaling
     - ``E[p] = rnd(S[p], 1 + GROUP_LOG2)``
     - 16 bits, cannot overflow
   * - frequency interpolation
     - ``F[sc]`` from ``E`` as below
     - 16 bits, cannot overflow (convex weights)
   * - merged weight
     - ``w'[k] = sat_12(sum of the row weights moved onto tap k)``
     - 12 bits, sum in 14 bits
   * - time interpolation
     - ``H = sat_16(rnd(sum over k of w'[k] * F_k[sc], 10))``
     - 16 bits
   * - numerator
     - ``XI = rnd(HI*YI + HQ*YQ, 14)``, ``XQ = rnd(HI*YQ - HQ*YI, 14)``
     - at most ``2^17`` in magnitude, fits 22 bits
   * - denominator
     - ``D = rnd(HI*HI + HQ*HQ, 14)``, unsigned
     - at most ``2^17``, fits 20 bits
   * - combining
     - ``SI = sat_22(SI + XI)``, ``SQ = sat_22(SQ + XQ)``, ``SD = satu_20(SD + D)``
     - 22, 22 and 20 bits

Only the merged weight, the time interpolation and the combiner sums can saturate.
At the other points the ranges above rule out overflow, so no saturation logic is built there.

Frequency interpolation
-----------------------

Weights are in units of 1/1024.
For subcarrier ``sc``, with ``d = (sc - u) mod 3`` and ``p = (sc - u) div 3``:

* below the first position (``sc < u``), ``F[sc] = E[0]``;
* on a position (``d = 0``), ``F[sc] = E[p]``;
* between positions ``p`` and ``p + 1``, ``F[sc] = rnd(c * E[p] + (1024 - c) * E[p + 1], 10)`` with ``c = 683`` for ``d = 1`` and ``c = 341`` for ``d = 2``;
* beyond the last position (``p = NP - 1`` and ``d > 0``), ``F[sc] = E[NP - 1]``.

For example, with NB-IoT and ``v = 2`` the positions are at subcarriers 2, 5, 8 and 11, subcarriers 0 and 1 take ``E[0]``, and subcarrier 3 takes ``rnd(683 * E[0] + 341 * E[1], 10)``.

Time weights
------------

The weight table holds 15 rows of ``TAPS`` signed 12-bit weights in units of 1/1024 (1024 is 1.0).
Row ``G - 1 + place`` serves a subframe of that place in a group of ``G`` (row 0 for groups of 1, rows 1 and 2 for groups of 2, rows 3 to 6 for groups of 4, rows 7 to 14 for groups of 8).
Tap ``k`` of the pass of group ``n`` is group ``n - TAPS + 2 + k``, so tap 0 is the oldest, tap ``TAPS - 2`` is group ``n`` itself and tap ``TAPS - 1`` is group ``n + 1``.

A tap is valid when its group is in the same segment as group ``n``.
Group ``n`` is always valid, and group ``n + 1`` is valid unless group ``n`` ends its segment.
The weight of an invalid tap moves to the nearest valid tap in time, so an older one adds to the oldest valid tap and a newer one to the newest valid tap.
The moved weights are added in 14 bits and saturated to 12 bits, and an invalid tap's weight becomes 0.
For example, a row of 512, 512, 512, 512 in a transmission of one group gives merged weights 0, 0, 2047, 0, where the plain sum 2048 would wrap to -2048 in 12 bits and invert the channel.

A tap with weight 0 that is invalid is not read, and its bank contributes exactly 0.
A valid tap is read even when its weight is 0.

Equalizer and combiner
----------------------

``Y`` is the data RE and ``H`` its interpolated estimate.
The equalizer forms the numerator ``conj(H) * Y`` and the denominator ``|H|^2`` with the shifts in the table.
The combiner keeps one sum per data RE index ``i`` (0 to ``K - 1``, in pass order) over the transmission.
The first subframe of the transmission (group 0, place 0) writes ``X`` and ``D`` as the new sums, and every later one adds with saturation.
The last subframe (last group, place ``G - 1``) sends the sums, its own RE included, to the east port and does not need to write them back.
A transmission of one group of one subframe therefore sends its own ``X`` and ``D``.

Marker checks
=============

For each RE the block compares the RE's fields with the position that it expects.
The RE is *malformed* if any of these differ:

* the subcarrier field [38:32] or the symbol field [42:39];
* the reference marker [43] and the reference pattern;
* the subframe marker [44] and "subcarrier ``N - 1`` of symbol 13";
* the group marker [45] and "subframe end of place ``G - 1``";
* the last-repetition marker [47] and "group end of the last group";
* a hop marker [46] on an RE that is not the expected group end.

A malformed RE counts once in ``MARKER_ERRORS`` and sets ``IRQ_STATUS.MARKER_ERROR``.
It is processed as the RE at the expected position, so the block never loses its count, and its output is the same as if the markers had been right.
The hop marker on the expected group end is taken as sent.
A hop marker on the last group of a transmission is allowed and changes nothing, since that group ends its segment anyway.

Settings
========

Software writes the group settings into the *next* set (``NEXT_MODE``, ``NEXT_GROUPS``).
The *active* set is loaded from the next set at the clock edge that accepts the first RE of a transmission, and stays until the first RE of the next transmission.
That RE is accepted only when no build or pass is pending or running, so every pass of a transmission uses its own settings.
A write to the next set in the same cycle as that edge lands after the copy and serves the following transmission.

The weight table can be written only while the block is idle.
A transmission is *open* from the edge that accepts its first RE to the edge that accepts the closing RE of its last group.
A build is *pending* from the edge that accepts a group's closing RE, and the passes that the close starts are pending until they run.
A pass is *running* until its last RE has reached the east output register.
The block is idle when no transmission is open and no build or pass is pending or running.
A weight row is written as two words.
``WEIGHT_LO`` goes into a staging register, and the write of ``WEIGHT_HI`` copies the staging register and the new word into the row in one cycle.
Both writes answer SLVERR and change nothing when the block is not idle in the cycle that the register file performs them.
A transmission whose first RE is accepted between the two writes therefore uses the whole old row, and the second write is refused.
A transmission whose first RE is accepted in the same cycle as the ``WEIGHT_HI`` write uses the new row, since its passes read the table much later.

Memories
========

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - words used
   * - history bank
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - ``TAPS``
     - estimates at words 0 to 71, reference sums at words 128 to 151
   * - delay buffer
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 2
     - one group's data REs, at most 1,008 words
   * - combiner
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2
     - RE ``i`` in macro ``i mod 2``, word ``i div 2``

Group ``g`` (a running count since reset) owns history bank ``g mod TAPS`` and delay buffer ``g mod 2``.

A history estimate word holds I in [31:16] and Q in [15:0], with [47:32] zero.
A reference-sum word holds the 24-bit I sum in [47:24] and the Q sum in [23:0].
The builder reads every sum before it writes any estimate of the same bank, and the two areas never overlap anyway.

A delay-buffer word holds the data REs of an even/odd subcarrier pair, the even one in [31:0] and the odd one in [63:32], each with I in the upper 16 bits.
The RE of place ``s``, symbol ``l`` and subcarrier ``sc`` is at word ``(s * 14 + l) * P + sc div 2``, written by bit mask.
The largest address is 671 for an NB-IoT group of 8 and 1,007 for an LTE-M group of 2, both inside 1,024 words.
A pass reads the REs of a subcarrier pair one after the other, and the macro's output holds the word of its last read until it reads again, so the second RE of a pair reads no macro.
Each macro keeps the address of the word at its output, and any write to that macro ends the hold, since a write leaves the output alone but may change the word.

A combiner word holds ``SI`` in [63:42], ``SQ`` in [41:20] and ``SD`` in [19:0], the same layout as ``out_data``.
The 1,024 words cover the largest ``K`` of 900.

Pass pipeline
=============

Edge E0 is the clock edge at which the delay buffer and the history banks sample the read address of an RE.
Pass control loads the address and the RE's tags into registers one edge before, so they are stable through the cycle ahead of E0.

.. list-table::
   :header-rows: 1

   * - stage
     - ends at
     - work
   * - S1
     - E1
     - SRAM read, captured in registers next to each macro's pins (a bank that is not read captures 0)
   * - S2
     - E2
     - delay-buffer half select, one complex-by-weight product per bank
   * - S3
     - E3
     - tap sum, rounding and saturation to 16 bits, one copy of ``H`` and ``Y`` for each product that reads it
   * - S4
     - E4
     - six 16x16 products; the combiner samples RE ``i``'s read address at E4
   * - S5
     - E5
     - numerator and denominator sums and rounding; combiner read data captured
   * - S6
     - E6
     - saturating add of the old and new sums
   * - S7
     - E7
     - east output register loaded; the combiner samples RE ``i``'s write at E7

An RE's result stands at the east port in the eighth cycle after its addresses are sampled, seven cycles from E0 to E7.
Counted from the edge that launches the read address, with the SRAM read and the output register included, that is eight cycles against the bound of nine.
The history read feeds the same output register over the same stages, and it is the only input of the denominator bits.

A pass issues one data RE every cycle inside a subframe.
Between two subframes, and between two passes, it leaves exactly two cycles with no RE.

No datapath register drives more than 24 sinks, counted through buffers and inverters; the registers of each class are listed unit by unit in *Register classes*.
The RTL keeps one copy of ``H``, ``Y`` and each weight for each product that reads it, and the flow clones any datapath or select register still over the limit after global placement.
Control registers over the limit are not copied and get buffer trees in repair, because a copy of the control flag ``group_close`` made the sign-off comparison with the RTL fail for every copy (*Run r12: the RTL comparison and the clones*).
Both rules come from the combiner.
RE ``i`` is read at E0 + 4 and written at E0 + 7 in macro ``i mod 2``.
Inside a subframe the RE read in the same cycle as that write is ``i + 3``, which is in the other macro.
Across a boundary with ``K`` REs per subframe and a gap of ``q`` cycles, the RE read in that cycle is ``i + 3 - K - q`` of the next subframe, which is in the other macro exactly when ``K + q`` is even.
``K`` is always even, so the gap must be even, and it must be at least one cycle so that the last RE of a subframe has left S2 before the weight registers change.
The weight registers load together with the first RE's address, at the edge before its E0.

Throughput
==========

Input runs at one RE per cycle.
The output stream runs at one RE per cycle for the ``K`` cycles of the last subframe, so the sustained rate inside an output burst is 1,000 REs per 1,000 cycles.
The longest work after a close is an NB-IoT group of 8 that ends its transmission: the build (at most 256 cycles) and two passes of ``8 * (160 + 2)`` cycles, about 2,850 cycles in all.
For LTE-M the worst is two passes of ``2 * (900 + 2)`` cycles and a build, about 3,900 cycles.
Both are far below the 71 us (7,100 cycles) to the next group's first reference symbol on air.

Clocks and resets
=================

``clk_core`` runs at 100 MHz.
``clk_axi`` runs at 50 MHz, divided outside the block from the source of ``clk_core``, and its rising edges coincide with every other ``clk_core`` edge at the boundary.
Both clocks are declared on their ports with aligned waveforms, and the crossing between them is timed as synchronous.
The AXI4-Lite slave is the only logic on ``clk_axi``.
It passes a request to the register file and gets an acknowledge back, each held until the other side has seen it, so nothing crosses without a timed path.

Each reset pin is asynchronous and passes through its own two-stage synchronizer of plain flops, so the domain's reset both asserts and releases at a clock edge, and every flop of the domain enters and leaves reset at one edge.
The synchronized core reset is seen by the AXI slave first and reaches the core flops four ``clk_core`` edges later.
By then the AXI slave has sampled it at a ``clk_axi`` edge and raises no more ready signals, so it takes no access after the edge at which the core flops enter reset. A ready raised just before can still complete at that edge, and that access, like any that the register file had not answered, is answered SLVERR.
The AXI slave treats the core as in reset from the early reset's assertion until the late one's release.
The register file in turn samples the AXI reset on ``clk_core`` and ignores the request while it is set.
``test_mode`` bypasses both synchronizers and the delay, so the domain resets follow their pins directly and scan shift through the synchronizer flops resets nothing.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - input, accumulation, build, passes, output stream, settings, weight table (to its reset rows), status and interrupt sources; an AXI access in flight is answered with SLVERR
     - SRAM contents, which nothing reads before it writes them again
   * - ``rst_axi_n``
     - 4 ``clk_axi`` cycles
     - the AXI slave and ``irq``; an access in flight is dropped without a response, and a write that the register file had already performed stays whole
     - the core, which keeps running on its active settings
   * - both
     - the longer of the two
     - everything above
     -

The core minimum covers two synchronizer edges, the four-edge delay and two ``clk_axi`` edges for the AXI slave to see it.
The AXI minimum covers two synchronizer edges and one ``clk_core`` edge on the far side.
After ``rst_core_n`` rises, ``in_ready`` and the AXI ready signals rise within 10 ``clk_core`` cycles.

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work
   * - stream input
     - ``ceq_stream_in``
     - registered valid/ready, position count, marker checks, delay-buffer write, reference REs to the accumulator, the hold at a group's first RE
   * - RS accumulator
     - ``ceq_rs_accumulator``
     - read-add-write of the 24-bit sums in the group's bank
   * - estimate builder
     - ``ceq_estimate_builder``
     - scaling and frequency interpolation, written as ``E[p + 1] + rnd(c * (E[p] - E[p + 1]), 10)`` with one constant multiplier for each of I and Q, which gives the same result
   * - history
     - ``ceq_history``
     - ``TAPS`` banks, their port multiplexers and read capture registers
   * - delay buffer
     - ``ceq_delay_buffer``
     - two macros, half-word writes, read capture and half select
   * - pass control
     - ``ceq_pass_control``
     - group and segment tracking, build and pass scheduling, the position walk, weight merging and the per-bank weight registers
   * - time interpolator
     - ``ceq_time_interpolator``
     - per-bank complex-by-weight products, tap sum, rounding to 16-bit ``H``
   * - equalizer
     - ``ceq_equalizer``
     - six 16x16 products, numerator and denominator
   * - combiner
     - ``ceq_combiner``
     - per-RE saturating sums in two macros
   * - stream output
     - ``ceq_stream_out``
     - east output register
   * - register file
     - ``ceq_regfile``
     - registers, weight table, settings, status and interrupt sources, on ``clk_core``
   * - AXI4-Lite slave
     - ``ceq_axi_slave``
     - AXI protocol and the ``irq`` register, on ``clk_axi``
   * - wrappers
     - ``ceq_sram_256x48``, ``ceq_sram_1024x64``, ``ceq_sram_512x64``, ``ceq_clock_gate``, ``ceq_reset_sync``
     - kit SRAMs with BIST pins tied off and ``A_DLY`` tied to 1, ``sg13g2_slgcp_1`` with its scan enable, the reset synchronizer with its test bypass

Unit boundaries
---------------

The signals below cross unit boundaries.
Widths use ``TAPS``, and a bus of per-bank values is packed with bank 0 in the low bits.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - timing
   * - stream input
     - delay buffer
     - ``store_valid``, ``store_buffer``, ``store_address[9:0]``, ``store_odd``, ``store_data[31:0]``
     - sampled by the macro at the next edge
   * - stream input
     - RS accumulator
     - ``ref_valid``, ``ref_bank``, ``ref_position[4:0]``, ``ref_first``, ``ref_data[31:0]``
     - one reference RE; any two are at least 3 cycles apart (NB-IoT symbols 5 and 6 with ``v`` of 3 to 5 is the closest pair), which the read-add-write loop of the single-port bank needs
   * - stream input
     - pass control
     - ``closing``, then ``group_close`` with ``close_hop`` and ``close_last``
     - ``closing`` from the edge that takes a group's closing RE until ``group_close``, a one-cycle pulse after the closing RE's sum has been written; pass control sees a new transmission from ``close_last``
   * - pass control
     - stream input
     - ``group_bank``, ``group_buffer``, ``processing_busy``
     - ``processing_busy`` is high while a build or pass is pending or running
   * - RS accumulator, estimate builder
     - history
     - per port: ``bank``, ``read``, ``write``, ``address[7:0]``, ``write_data[47:0]``; history returns ``bank_data`` (``TAPS`` words of 48 bits, the macros' outputs)
     - the two ports never use one bank in the same cycle
   * - pass control
     - estimate builder
     - ``build_start``, ``build_bank``; the builder returns ``build_done``
     - pulses
   * - pass control
     - history, delay buffer, datapath
     - ``issue_valid``, ``issue_buffer``, ``issue_address[9:0]``, ``issue_odd``, ``issue_subcarrier[6:0]``, ``issue_read[TAPS-1:0]``, ``issue_index[9:0]``, ``issue_clear``, ``issue_stream``, ``issue_last``
     - registered, sampled at E0
   * - pass control
     - time interpolator
     - ``bank_weight`` (``TAPS`` values of 12 bits)
     - registered, loaded with a subframe's first RE
   * - register file
     - stream input, pass control, estimate builder
     - active settings ``mode``, ``group_log2[1:0]``, ``ref_shift[2:0]``, ``first_symbol[2:0]``, ``groups_minus_1[10:0]``
     - static during a transmission
   * - stream input
     - register file
     - ``settings_load``, ``marker_error``, ``receiving``
     - ``settings_load`` at the edge that accepts a transmission's first RE
   * - pass control
     - register file
     - ``weight_row_index[3:0]``; the register file returns ``weight_row`` (``TAPS`` values of 12 bits) without a register
     - read in the gap before a subframe
   * - stream output
     - register file
     - ``transmission_done``
     - pulse with the RE that carries ``out_last``

Register classes
----------------

Every register of the block falls in one of three classes, unit by unit, named as in the netlist (a register that drives a unit output carries the name of the top-level net it drives).

- *Datapath* registers hold a sample, a sum, a scaled or interpolated estimate, a difference, a product, a weight or a data word, from the stream input to the stream output, the RS accumulator, the estimate builder, the weight table and the register interface's data words included.
  No datapath register drives more than 24 loads, counted through buffers and inverters.
- *Select* registers are control registers that the layout may also copy: the bank and buffer selects, pass descriptor copies, and the stream input's store and reference fields.
  They take the core reset, so that a copy starts from its source's state.
- *Control* registers hold state, counters, flags, settings and addresses.

The history's capture valid, which takes test reads as well from release 1.5, no longer equals the delay buffer's and keeps a register of its own, which synthesis names after the clock-gate enable that it drives (``u_history.capture_gate.enable``).
The registers of the memory test, in the controller ``u_mbist`` and in the collar inside each SRAM wrapper (listed under the unit that holds the wrapper), are all put with the datapath registers, so that the load limit binds them and the flow copies them like data.

The flow clones every datapath and select register still over 24 loads after global placement, choosing each clone's loads by location and weighting the loads with little slack, and lists every clone against its source.
Control registers over the limit are not copied; the repair stage gives them buffer trees (see *Control registers over the limit*).
The flow's table of classes is ``flow/register_groups.tcl``, which the clone stage and the load check both read, and the load check fails when it differs from the table below, when a register of the layout has no class, or when a name of the table matches no register.
The spare flops of the ECO clusters belong to no unit and no class.

.. list-table::
   :header-rows: 1

   * - unit
     - datapath
     - select
     - control
   * - ``u_stream_in``
     - ``word``, ``ref_data``
     - ``store_address``, ``store_buffer``, ``store_odd``, ``ref_bank``, ``ref_position``, ``ref_first``
     - ``close_delay``, ``close_hop``, ``close_last``, ``closing``, ``group``, ``group_close``, ``in_ready``, ``marker_error``, ``phase``, ``place``, ``position``, ``receiving``, ``ref_valid``, ``row_base``, ``store_valid``, ``subcarrier``, ``symbol``, ``taken``
   * - ``u_rs_accumulator``
     - ``fetch_data``, ``add_data``, ``add_sum_i``, ``add_sum_q``
     - ``fetch_select_copy0``, ``fetch_select_copy1``
     - ``fetch_valid``, ``fetch_bank``, ``fetch_position``, ``add_bank``, ``add_position``, ``accumulator_write``
   * - ``u_estimate_builder``
     - ``total``, ``difference_i``, ``difference_q``, ``third_i``, ``third_q``, ``estimate_i``, ``estimate_q``, ``builder_write_data``
     - ``select_copy0``, ``select_copy1``
     - ``busy``, ``build_done``, ``mode``, ``step``, ``slot``, ``subcarrier``, ``builder_bank``, ``builder_address``, ``builder_read``, ``builder_write``
   * - ``u_history``
     - ``bank_estimate``, the collars' ``select_copy``, ``data_copy``, ``test_select``, ``test_read``, ``test_mismatch``, ``test_enable``, ``test_write``, ``test_address``, ``expect_low``, ``expect_high``, ``expect_macro_low``, ``expect_macro_high``, ``expect_capture_low``, ``expect_capture_high``, ``read_macro``, ``read_capture``, ``upper``
     - ``read_e0_copy0``, ``read_e0_copy1``
     - ``enable``
   * - ``u_delay_buffer``
     - ``capture``, ``y_data``, the collars' ``select_copy``, ``data_copy``, ``test_select``, ``test_read``, ``test_mismatch``, ``test_enable``, ``test_write``, ``test_address``, ``expect_low``, ``expect_high``, ``expect_macro_low``, ``expect_macro_high``, ``expect_capture_low``, ``expect_capture_high``, ``read_macro``, ``read_capture``, ``test_mask_low``, ``test_mask_high``
     - ``pick_copy0``, ``pick_copy1``
     - ``valid_e0``, ``valid_e1``, ``buffer_e0``, ``odd_e0``, ``word_held``, ``held_address``
   * - ``u_pass_control``
     - ``row``, ``bank_weight``
     - ``pass_bank``, ``pass_newer_copy0``, ``pass_newer_copy1``
     - ``build_bank``, ``build_running``, ``build_start``, ``drain``, ``group_bank``, ``group_buffer``, ``group_first``, ``issue_address``, ``issue_buffer``, ``issue_clear``, ``issue_index``, ``issue_last``, ``issue_odd``, ``issue_read``, ``issue_stream``, ``issue_subcarrier``, ``issue_valid``, ``last_first``, ``last_older``, ``oldest``, ``own_last``, ``own_pending``, ``pass_first``, ``pass_last``, ``pass_older``, ``phase``, ``place``, ``previous_first``, ``previous_older``, ``previous_pending``, ``queue_buffer``, ``row_base``, ``segment_start``, ``symbol``, ``walk``, ``weight_row_index``
   * - ``u_time_interpolator``
     - ``bank_weight_copy0``, ``bank_weight_copy1``, ``h_i_copy0``, ``h_i_copy1``, ``h_i_copy2``, ``h_i_copy3``, ``h_q_copy0``, ``h_q_copy1``, ``h_q_copy2``, ``h_q_copy3``, ``product_i``, ``product_q``
     - none
     - none
   * - ``u_equalizer``
     - ``y_i_copy0``, ``y_i_copy1``, ``y_q_copy0``, ``y_q_copy1``, ``product_ii``, ``product_iq``, ``product_qi``, ``product_qq``, ``square_i``, ``square_q``, ``numerator_i``, ``numerator_q``, ``denominator``
     - none
     - ``valid_e2``, ``valid_e3``, ``valid_e4``
   * - ``u_combiner``
     - ``capture``, ``result_data``, the collars' ``select_copy``, ``data_copy``, ``test_select``, ``test_read``, ``test_mismatch``, ``test_enable``, ``test_write``, ``test_address``, ``expect_low``, ``expect_high``, ``expect_macro_low``, ``expect_macro_high``, ``expect_capture_low``, ``expect_capture_high``, ``read_macro``, ``read_capture``
     - ``old_select_copy0``, ``old_select_copy1``, ``old_select_copy2``, ``old_select_copy3``
     - ``valid``, ``clear``, ``stream``, ``last``, ``index``, ``result_last``
   * - ``u_stream_out``
     - ``out_data``
     - none
     - ``out_valid``, ``out_last``
   * - ``u_regfile``
     - ``row_value``, ``staging``, ``response_data``
     - none
     - ``settings``, ``next_mode``, ``next_groups``, ``irq_status``, ``irq_enable``, ``marker_errors``, ``acknowledge``, ``response_error``, ``axi_active``, ``start_pending``, ``start_delay``
   * - ``u_mbist``
     - ``test_bus``, ``test_busy``, ``test_done``, ``test_macro_fail``, ``test_failure_valid``, ``test_failure_macro``, ``test_failure_element``, ``test_failure_address``, ``issuing``, ``element``, ``operation``, ``address``, ``drain``, ``bus_element``, ``trace``
     - none
     - none
   * - ``u_axi_slave``
     - ``request_data``, ``s_axi_rdata``
     - none
     - ``request``, ``request_write``, ``request_address``, ``core_active``, ``irq``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rresp``
   * - ``u_reset_sync_core``
     - none
     - none
     - ``stage``
   * - ``u_reset_sync_axi``
     - none
     - none
     - ``stage``
   * - ``u_reset_delay_core``
     - none
     - none
     - ``stage``

Until release 1.2 the load limit was applied only to the pass pipeline's units (history capture, delay buffer, time interpolator, equalizer, combiner, stream output) and pass control's weight registers, so the stream input, the RS accumulator, the estimate builder and the register file's weights were not counted.
The wider count finds two of their datapath registers over the limit, the sign bits ``difference_i[16]`` and ``difference_q[16]`` of the estimate builder's frequency-interpolation differences (29 and 27 loads in run r14).
In run r15 each has one clone, and source and clone drive 15 and 15, and 14 and 14 loads (``runs/r15_clones.txt``).
Their fan-out comes from the arithmetic: the sign is extended over eleven bits of the 28-bit sum ``2 * third + difference`` and drives the multiplier by 341.
They are cloned from placed timing like the other datapath registers, not rewritten in the RTL, since the RTL is frozen and signed off and a clone leaves its function and its verification untouched.
An offset-binary form of the difference in that sum, like the multiplier's, would remove the sign extension in a later RTL revision.

Control registers over the limit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Three control registers drive more than 24 loads in releases 1.2 and 1.2.1 (runs r14 and r15), and the flow leaves each to a buffer tree of the repair stage.

- ``u_estimate_builder.busy`` (45 loads) is the builder's running flag, set by ``build_start`` and cleared after the last position.
  It opens the builder's clock gate, holds the bank selects, and chooses between loading and stepping for the history address, bank and subcarrier registers; it holds state, not data.
- ``u_estimate_builder.mode`` (42 loads) is the active setting ``mode`` (NB-IoT or LTE-M) as the netlist names it after the builder's input; it is copied from the next settings at a transmission's first RE and stays for the whole transmission.
  It sets the position and subcarrier bounds of the stream input, pass control and the builder.
- ``group_close`` (28 loads) is the stream input's one-cycle pulse after a group's closing RE has been written; it enables about twenty pass-control registers.
  A copy of it made the sign-off comparison with the RTL fail (*Run r12: the RTL comparison and the clones*), which is why control registers are not copied.

Their trees are judged by the sign-off command's ``slack`` check (setup and hold in modes func and shift at the slow, typical and fast corners) and its ``electrical`` check (slew, capacitance and fan-out against Liberty's limits), and by the flow's slew limit of 0.55 ns.
``make control-trees`` lists each register's tree, depth, and the worst setup and hold slack through its output at the slow corner with the sign-off parasitics; the release record gives the figures of its run.
In run r15 (``runs/r15_control_trees.txt``) they were:

.. list-table::
   :header-rows: 1

   * - register
     - loads
     - buffers and inverters, levels
     - setup slack, ns
     - hold slack, ns
     - worst transition at a tree input, ns
   * - ``u_estimate_builder.busy``
     - 45
     - 7, 3
     - +4.391
     - +0.809
     - 0.317
   * - ``u_estimate_builder.mode``
     - 42
     - 10, 5
     - +2.126
     - +0.319
     - 0.391
   * - ``group_close``
     - 28
     - 5, 3
     - +6.993
     - +0.492
     - 0.394

Each has setup slack of over 2 ns, so a tree of up to five levels costs nothing that binds, and the sign-off run of r15 passed ``slack`` and ``electrical`` at every corner.

Floorplan
=========

The outline is a rectangle of aspect 1.6 to 1 with the long side east-west, sized so that cells and macros fill 54% of the core at the floorplan.
Tie cells are counted once for every 8 pins that they will drive, since after global placement one tie cell serves up to 8 pins of a 40 um tile.
With four taps the synthesized cells then take 390,578 um2 (the 1,018 tie-low and 1,773 tie-high pins count as 128 and 222 tie cells) and the eight macros 1,111,497 um2, so the core needs (390,578 + 1,111,497) / 0.54 = 2,781,620 um2.
At 1.6 to 1 that is 2,109 um by 1,318 um, and the floorplan rounds it to the sites and rows as a core of 2109.60 x 1319.22 um inside a die of 2129.76 x 1341.90 um, 2,857,925 um2 against the specification's 2,891,000 (RTL of commit b8ee500, runs r06 and r07).
The floorplan check reads 54.61% utilization with macros, because at that point every tied pin still has a tie cell of its own (2,791 in all).
Sharing them after global placement leaves 650 (run r06).

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - place
     - orientation
     - pins face
   * - delay buffer 0 and 1
     - 784.48 x 336.46
     - south-west and north-west corners, flush with the core
     - MX, R0
     - the west channel between them
   * - combiner 0 and 1
     - 784.48 x 191.34
     - south-east and north-east corners, flush
     - MX, R0
     - the east channel between them
   * - history banks 0 and 1
     - 596.48 x 118.78
     - island, top row, side by side with a 200 um gap
     - MX
     - north
   * - history banks 2 and 3
     - 596.48 x 118.78
     - island, bottom row, below banks 0 and 1
     - R0
     - south

The kit's SRAMs have every signal pin on one long edge, so each macro is turned to face the logic that it serves.
The west channel between the delay buffers is 1319.22 - 2 x 336.46 = 646 um tall, enough for the stream input and the delay-buffer capture registers next to the pins.
The island is two columns of two banks, 1,393 um wide and 238 um tall, centred in the core with a 40 um keep-out around it.
Its two pin edges face sub-bands that reach about 200 um to the delay buffers and about 350 um to the combiners.
Each bank's capture registers and products are placed there, next to its pins.

The SRAMs block Metal1 to Metal4 and Metal5 runs east-west, so the gap between the two columns is the only way through the island for north-south wiring.
With two banks in each column it stays open from top to bottom.
It is 200 um wide and kept free of cells.
At 40 um the datapath missed setup at global route by 3.2 ns, and at 200 um it passed with +0.1 ns (three-tap trials before run r02).
In the three-tap build the third bank sat below the eastern bank for the same reason.
Centred below the pair, as first planned, it closed the gap, and the first trial route showed the accumulator's and the tap adder's wires detouring round the ends of the island.
Runs r02 to r05 were routed with that island.

The tap adder and the equalizer fill the sub-bands east of the island, the combiner sits between the combiner macros, and the register file under the north pins.

From release 1.5 the memory test's cells are placed beside what they serve.
Left to itself, the placer pulled the corner macros' collar flops up to 500 um from their pins toward the controller, and the controller 500 um west of the register file (trial r19a).
After the first global placement the flow therefore moves each corner macro's collar flops into a band 40 um deep along its pin edge, beyond its 20 um keep-out, puts the history banks' collar flops with their bank's read path, and packs the controller's flops into a 160 um square at the centre of the register file's flops, each row filled to half (``flow/test_places.tcl``).
They stay locked while the second global placement places the rest round them, which puts each collar's selects and compare between its flops and its macro's pins.
The outline is derived from the synthesized area with the test's cells, at the same 54%.
The stream enters on the west edge and leaves on the east edge.
The AXI, interrupt, clock, reset and scan pins are on the north edge between the two north macros, in a fixed order from west to east: the AXI channels and ``irq`` in front of the register file, then the clocks, where both trees start, the resets and the test pins (*sweetpea-ceq integration notes*, section Outline and pins).

Tap count
---------

The tap count was left open between 4 (planned, eight SRAMs) and 3 (accepted, seven SRAMs) until the first placement with repair, since the size target of about 30,000 cells counts placed cells.
Run r01 placed the block once with each value and chose 3 taps, with 29,940 cells against 33,766 with 4 taps.
Those counts held one tie cell for every tied pin, 3,007 with three taps and 3,307 with four, mostly at the SRAMs' unused BIST inputs and the flops without a reset.
A tie cell can serve several nearby pins, so the counts measured tied pins more than logic.
Without the per-pin tie cells they are 26,933 and 30,459, which match the target sizes of the two options (about 27,000 cells with seven SRAMs for 3 taps, about 30,000 with eight SRAMs for 4 taps).
The synthesis counts, 24,497 and 27,567, also put 4 taps nearest 30,000, so the block is built with 4 taps.

Two changes go with it.
The flow shares tie cells after global placement and counts them that way in the outline, as above.
The registers that the layout may copy take the core reset, so that a copy starts from its source's state after reset (*sweetpea-ceq verification*, section Layout against the RTL), and the reset pin of their flops no longer needs a tie cell.
The four-tap RTL of commit b8ee500 synthesizes to 27,963 cells, the eight macros included.
Its placement in run r06 counts 34,602 cells after repair, of which 650 are tie cells, 5,841 buffers and 3,117 flops (99 of them clones), at 57.86% utilization.
Routed in the release run r13 it has 36,149 cells, of which 628 are tie cells, 7,531 buffers, 36 clock gates and 3,129 flops (89 of them clones), at 59.11% utilization.
Routed in the release run r14 it has 35,858 cells, of which 117 are spare cells, 676 tie cells, 7,044 buffers, 35 clock gates and 3,154 flops (91 of them clones and 23 spares), at 58.95% utilization.
Routed in the release run r15 it has 35,910 cells, of which 117 are spare cells, 676 tie cells, 7,074 buffers, 35 clock gates and 3,156 flops (93 of them clones and 23 spares), at 58.98% utilization.
Without its tie cells, run r14's count is 3,493 cells more than the r01 count.
Most of the rise comes from the clones and repair margins that the flow has gained since run r01, which took the three-tap placement from 29,940 cells (run r01b) to 31,840 (run r05).

Clocks
======

Each clock has its own tree from its port, with at most 8 sinks on a leaf net, since the kit's Liberty limits every net to a fanout of 8.
The 29 clock gates of the RTL are sinks of the upper tree, and each gated net gets its own subtree.
A gate whose registers lie both north and south of the history island gets a copy for those on its far side, since the tree builder does not know that wires cross the island only through its gap (four gates got one in the three-tap run r05, six in the four-tap runs up to r12 and seven in r13).
A register or gate clock pin over 250 um from its driver gets a leaf buffer beside it, which takes its clock from the node of its branch whose arrival comes nearest the register mean less 0.3 ns; these are mostly flow clones placed by their loads far from their gate's other registers (32 leaf buffers in run r10, *Run r10: clock-pin slew, SRAM leads and the ECO drive*).
The SRAM clock pins are taken off the tree while it is built and then hung on an earlier node through a chain of buffers, so that they are clocked 0.3 to 0.5 ns ahead of the mean register arrival at the slow corner.
Routing moves each lead by up to about 0.35 ns, so the ECO on the routed database measures the leads again on extracted parasitics and, for a lead outside the window less 0.04 ns, aims at 0.4 ns.
A lead that is too short first gets larger chain buffers, whose effect the timer measures exactly since the wires stay, and then loses stages, and a lead that is too long first gets back the smaller size on buffers that an earlier round enlarged and then gains stages, each as many as the chain's own stage delays say.
The ECO runs in rounds, each on the last one's extracted layout, because a removed stage leaves its wire to the stages that stay and so removes less delay than its own (delay buffer 0 came to 0.280 ns in run r12 where 0.388 ns was expected).
It always keeps the buffer by the pin, whose short wire holds the pin's slew.
The global router takes the clock nets on Metal4 and Metal5, whose resistance the tree was built for, at twice the least spacing (section Crosstalk); the detailed router still puts about a third of their length on Metal3 and a seventh on Metal2 (run r18, ``make clock-spacing``).
The tree builder takes ``sg13g2_buf_8`` for roots, trunks and balancing chains, with a buffer every 200 um, and ``sg13g2_buf_4`` for sink clusters, register drivers and the trim, since eight registers and a 50 um cluster are 30 to 45 fF and the root buffer would otherwise land at every leaf branch point (release 1.0 had 381 ``buf_16`` in its tree).
The tree is legalized before the trim, so that the trim balances the placement that stays.
A few long clock nets detour round the SRAMs once routed and come out at up to 3.8 times the estimate, so the ECO trims the register arrivals again on the extracted clocks, in each of its rounds, down to a spread of 0.15 ns as the trim predicts it, and then adds ``clk_axi`` delay if that tree's mean falls more than 0.05 ns behind (*Run r13: clock balance and power*).
That lead is the delay-buffer read's margin (a 7.3 ns read in a 10 ns period), and it also eases hold at the SRAM inputs.
The ``clk_axi`` tree holds about 80 registers against about 3,000 on ``clk_core``, so buffers at its root bring its mean arrival to that of ``clk_core``, since the crossing between them is timed as one domain.

Power
=====

The block has one supply pair.
The SRAMs' ``VDD!`` and ``VDDARRAY!`` pins join ``VDD``, and ``VSS!`` joins ``VSS``.
The grid has Metal1 rails on every row, TopMetal1 straps 3 um wide every 100 um that are the block's supply pins, and Metal5 stripes 3 um wide every 25 um over each SRAM, which cross the SRAMs' Metal4 supply pins and join the straps.
Nothing is drawn on TopMetal2, which belongs to the chip.

We estimate about 100 mW at 1.2 V, 85 mA in all, which is 35 mA/mm2 over the logic, and take twice that where the multipliers crowd.
A Metal1 rail midway between two straps of its net 100 um apart then drops about 0.2 mV, each via stack from TopMetal1 to Metal1 about 0.5 mV, and a strap fed every 200 um by the chip's TopMetal2 about 0.3 mV, far inside the 36 mV (3%) allowed on each rail.
The strap pitch is therefore set by the Metal2 and Metal4 tracks that the via stacks block (about 6%), not by the drop.
The static drop is judged with the supply fed only where the chip's TopMetal2 stripes cross the straps (*sweetpea-ceq integration notes*).

Current density
---------------

The sign-off command judges the static drop only; current density in the grid is the project's own check, ``scripts/check_current_density.py``, part of ``make own-checks``.
The limits are the kit's technology LEF's ``DCCURRENTDENSITY AVERAGE`` of each layer:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - layer
     - limit
   * - Metal1
     - 1 mA per um of width
   * - Metal2, Metal3, Metal4, Metal5
     - 2 mA per um of width
   * - TopMetal1
     - 15 mA per um of width
   * - Via1, Via2, Via3, Via4
     - 0.4 mA per cut
   * - TopVia1
     - 1.4 mA per cut
   * - TopVia2 and TopMetal2
     - 10 mA per cut and 16 mA per um of width; the chip's layers, which the block does not draw

The currents judged are those of the sign-off run's ``ir`` check, which solves each rail's grid, fed at the chip's TopMetal2 crossings, with each cell's and SRAM's average power on the workload run at the typical corner, and writes the current of every resistor of its model.
They are average currents, which is what the LEF's average limits judge.
The workload run is the bench's sustained run: NB-IoT and LTE-M transmissions back to back with various group sizes, each output burst at one RE per cycle (*sweetpea-ceq verification*, section Cases and runs); its power is the figure of the power target, at most 29.2 mW.
It offers an RE in 37,632 of its 80,054 cycles (47%), about 45 times the rate of LTE-M's six resource blocks on air (1,008 REs a millisecond, one RE in 100 cycles).
The interface takes one RE every cycle, 2.1 times the workload's rate, and the fast corner's 1.32 V draws about a tenth more switching current than the typical corner's 1.2 V.
The check therefore reports by how much every current could grow before the worst ratio reaches 1; in run r17's grid that is 3.5 times, more than both together even if every current grew with the input rate, which the clock tree's and the SRAMs' do not.

Each metal resistor is judged as its current over its width times the limit.
The width is that of the narrowest of the rail's drawn rectangles on that layer that hold both of its nodes (rail, strap, stripe, via enclosure, or a cell's or SRAM's supply pin), measured across the resistor; where a rail meets a narrower pin the resistor is judged at the pin, which overstates its ratio.
Each via resistor is judged as the current of its array over the array's cuts times the limit.
The check finds the arrays in the database: each via of the rail's special wiring has its cut count (rows times columns of a generated via, or the cut shapes of a fixed one) and its centre, and a via resistor belongs to the array of its cut layer whose centre lies nearest its midpoint, within 5 um.
The grid model makes one resistor for a small array and one for each cut of a larger one, and merges nodes closer than its node pitch, so the currents of every resistor of one array are added; where one resistor stands for two arrays, the nearest array's cuts alone are counted, which overstates its ratio.
A via resistor with no array within 5 um would be judged as one cut and counted in the report (none in run r17, where every array had exactly one resistor).
The check also adds the currents that leave each feed point and compares their sum with the rail's current, power over supply, within 2%; the chip sizes its TopVia2 arrays at the crossings from these currents (*sweetpea-ceq integration notes*, section Power).
It fails on any ratio over 1, on a missing file, a row that it cannot read, a layer or cut with no limit, a resistor with a node on no shape of its rail, and feed currents that do not add up.

Signal nets are not checked.
The kit's technology LEF gives average limits only, and no RMS or peak limit (no ``ACCURRENTDENSITY``), and a signal net's average current, which charges and discharges the same capacitance, is near zero.
The clock nets carry the largest switching currents of the block, on wires of the router's least width at twice its least spacing, and with no RMS limit from the kit they stay unjudged; a chip that holds such a limit from the foundry can judge them on the hand-off SPEF and the Liberty views' clock-pin capacitances.

Fill
====

The block's LEF blocks Metal1 to TopMetal1 over the whole die, so the chip's fill cannot enter it on those layers, and the block fills them itself.
The kit's density rules hold over any 800 by 800 um window, which lies wholly inside this die, and over the whole die.
Fill is a stage of the flow, ``make fill``, after the GDS is streamed: ``flow/fill_keepout.tcl`` writes the wires that the fill keeps clear of, from the final database, and ``flow/fill.py`` writes ``6_fill.gds``, the streamed GDS with filler shapes in its top cell on each layer's filler datatype (22).
That GDS is the hand-off GDS, and the one that the sign-off command's DRC and LVS read; the database holds no filler shapes, only the rows' filler cells.
The kit's density rules are judged by the sign-off command in a configuration of their own (``signoff/ceq_density.toml``).

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - layer
     - filler shapes
     - spaces
   * - Metal1 to Metal5
     - squares of 4.5 um, then strips of 4.5 by 2.0 and 4.5 by 1.0 um along the layer's preferred direction, then 2 by 1 and 1 by 1 um (the kit's sides of 1 to 5 um, MFil.a1 and MFil.a2)
     - from the layer's drawn shapes 0.5 um on Metal1, 0.42 um on Metal2, 1.2 um on Metal3 and 1.5 um on Metal4 and Metal5 (the kit's least is 0.42 um, MFil.c); between filler shapes 0.6 um, and between the largest squares 1.2 um on Metal4 and 3.0 um on Metal5
   * - TopMetal1
     - 5 by 10 um (TM1Fil.a)
     - 3 um from the straps (TM1Fil.c), 5 um apart (the kit's least is 3 um, TM1Fil.b)
   * - Activ
     - squares of 4.8 um, then 2.0 and 1.2 um, 0.6 um apart
     - only outside every cell's outline (its layout's bounding box), by 1.5 um, the largest of the kit's Activ filler spaces (AFil.c, c1, d, e and i)
   * - GatPoly
     - none
     - the cells and SRAMs give 21.2% of the die against the kit's least of 15% (run r15)
   * - TopMetal2
     - none
     - the layer belongs to the chip

Each layer is filled in rounds from the largest shape down, and a round fills only what the rounds before it could not reach.
Each polygon of the free area is filled on its own, so shapes of two polygons that meet at a corner or lie either side of a narrow keep-out can come closer than the kit's least space; both shapes of such a pair are dropped (263 of 253,541 placed in run r16).
No filler shape comes within 2 um of the die edge, so the chip's shapes beside the block need not know of them.
Over the SRAMs, Metal1 to Metal4 are not filled, since the kit's SRAMs draw 38 to 48% there themselves; Metal5 and TopMetal1 are filled over them like everywhere else.
Activ is filled only outside the cells because the sign-off command takes fill in the top cell and no device layer over a cell; the channels round the SRAMs and the island, and the core's margin, are 12.5% of the die outside every cell, and the filler cells of the rows carry Activ and GatPoly of their own.

The fill is kept off TopMetal2 by its script, which is the project's own and writes no TopMetal2 shape.
The kit's filler script fills TopMetal1 and TopMetal2 together and is not used.
The TopMetal2 check of ``make own-checks`` reads the filled GDS.

Keep-outs
---------

The fill keeps clear of three kinds of wire, whose nets the fill stage finds in the final database:

* Clock trees: every net of type ``CLOCK``, from the clock ports to the register and SRAM clock pins (1,074 nets in run r15).
  No filler shape lies within 2 um of such a wire on its own layer, or within 0.5 um of it on the layers above and below, where a filler shape would lie over the wire.
  The clock targets are balanced to tens of picoseconds (skew 0.198 ns against 0.25 ns, SRAM leads 0.358 to 0.478 ns against 0.3 to 0.5 ns in run r15), and the clock nets switch twice a cycle, so capacitance on them would cost the most power and move the leads.
* Critical paths: every net whose driver's setup slack, at the slow corner with the final database's own extraction, lies within 0.5 ns of the worst slack of its mode, in ``func`` and in ``shift`` (604 nets in run r15's database, 1,957 in run r18's), 1 um on their own layer and 0.5 um on the layers above and below.
  Run r18's repair under the crosstalk bound brought many more paths near the worst, and with the clock trees' 2 um on their own layer and Metal2 kept 0.5 um from its wiring, Metal2 came to 34.88% of the die; with 1 um and the kit's least space of 0.42 um it came to 35.35%.
  Fill costs a path up to about 0.15 ns at the bound (below): the first trial, which kept clear only of the clock trees and, by 1 um, of the read paths, lost 0.145 ns on the delay-buffer read's third stage and 0.102 ns on the shift mode's reset-recovery path, past the func, shift and stage-slack targets (trial r16a, *Fill trials on run r15's layout*).
* Read paths: every net downstream of the delay buffer's read data and upstream of an ``out_data`` port, traced through logic and through registers by their D pins (7,158 nets), 1 um on their own layer.
  These stages carry the latency limit of 0.5 ns a stage, the smallest margin of the block (0.553 ns on stage 3 in run r15).
  The history banks' read data reach 19,819 nets, most of the datapath, and are left to the critical-path rule.

The extra spaces on Metal3 to Metal5 and the sparse squares on Metal4, Metal5 and TopMetal1 keep the fill further from the wiring where the kit's least density leaves room: each of the trials after the first brought the fill's power at the bound down (from 0.182 mW to 0.110 mW), while every layer kept the kit's least density.

Parasitics
----------

Both extractions, the flow's and the sign-off command's, read the database, which holds no filler shapes, so the sign-off parasitics leave the fill out.
Its effect is bounded by ``make fill-bound``: ``flow/fill_parasitics.tcl`` adds every metal filler shape to the database in memory as a wire of ``VSS`` and extracts it with the flow's rules and corner factors, and the same script without the fill gives the comparison.
The fill floats in silicon; as ground it gives each wire the largest capacitance that it can.
Activ filler lies at the substrate, which the extraction rules already take as ground, and is left out.
``scripts/fill_bound.tcl`` then times each corner and mode and takes the power on the sign-off run's workload activity, each in a session of its own, and the clock and latency checks of ``make own-checks`` run on both extractions.
The flow's timing session and the sign-off command's read different figures on the same layout (func setup +0.566 ns against +0.855 ns in runs r16 and r17, both with the same setup uncertainty), so each timing and power target is judged on the sign-off figure plus the fill's effect (``scripts/fill_table.py``).
The difference is the cells' Liberty, as run r11's record found on an earlier layout.
Taken apart on run r17's worst func path (``make compare-paths``, *Run r17: release 1.3.1*, section Flow and sign-off timing), the flow reads the path 0.289 ns slower: its cells 0.234 ns (2.9%) slower, its nets 0.021 ns slower, its launch clock 0.022 ns later and its capture clock 0.016 ns earlier.
The flow reads the kit's cell Liberty, revision 0.1.4, and the sign-off command the OpenROAD flow scripts' copy of revision 0.1.3; with the sign-off command's copy in the flow's own session, the two read the path within 0.013 ns of each other, the flow's extraction (resistance and capacitance scaled by 1.11, against the sign-off command's capacitance by 1.12) giving slower nets and faster cells.
The flow keeps the kit's newer revision, the slower of the two.

ECO
---

The metal-only ECO stage works on the final database, which holds no filler shapes, so nothing has to be taken out before it routes.
Its GDS is streamed again from its own database and filled again by the same stage, with keep-outs from its own database and parasitics, so the fill keeps its spaces to every rerouted wire.
Activ filler depends only on the cells' outlines, which a metal-only change keeps, so it comes out the same.
Metal filler is placed for each polygon of the free area on its own, so it changes where the ECO's wires changed a polygon; the rehearsal counts how many shapes changed.

Crosstalk
=========

Both timers, the flow's and the sign-off command's (each OpenSTA), read the extraction's coupling capacitors as if each were grounded at its own value, so the timing assumes that every neighbour of a net is quiet.
A neighbour that switches against a net's edge doubles that capacitor's charge for the edge, and one that switches with it cancels it (the Miller effect), so a real edge lies somewhere between the two.
Coupling is a large share of this block's capacitance: the extraction grounds every coupling capacitor below 0.1 fF (OpenRCX's ``-coupling_threshold``) and keeps the rest, and in run r17 coupling was 44.5% of the capacitance of all nets, 38.7% of the clock nets' and 38.8% and 37.6% of the nets on the 20 worst setup and hold paths of mode ``func`` (``scripts/coupling_share.py``).

The bound
---------

We bound crosstalk's effect on delay by the usual Miller bound.
Late paths (the data and the launch clock of a setup check, the capture clock of a hold check) are timed with every coupling capacitor doubled, as if every neighbour switched against them, and early paths with no coupling at all, as if every neighbour switched with them.
Each corner's extraction is therefore read twice, as ``read_spef -max`` with its coupling doubled and as ``read_spef -min`` with its coupling left out.
The reader's own factor (``-coupling_reduction_factor``) changes nothing in this OpenSTA build for any factor but 0 (tried with 0.5, 1.5, 2 and 10 on run r17's extraction), so the late extraction is written with its coupling doubled by ``adjust_rc`` and the early one is read with the factor 0.
The common part of a launch and a capture clock path is credited back by the timer's clock reconvergence pessimism removal, so the bound acts on the clock only below the point where the two paths part.

The kit's extraction rules give a neighbour's coupling only at the least spacing: on Metal2, 0.118 fF/um at 0.21 um, and at 0.42 um and beyond no coupling at all but 0.084 fF/um to ground.
The clock nets, at twice the least spacing, therefore come out of the extraction with almost no coupling (0.002 pF of their 18.7 pF in the first build of this rule), although their neighbours still couple to them, less than at the least spacing.
So the bound takes a share of each clock net's capacitance as coupling all the same, 0.387, the share that run r17's clock nets had at the least spacing, which bounds the share at twice the spacing from above: late clock paths see 1.387 times the clock nets' capacitance and early ones 0.613 times (``scripts/clock_coupling.py``, ``SI_CLOCK_SHARE``).
Without it the first build of the rule met every target under the bound, with it that build missed hold by up to 0.26 ns at the slow corner, so the share is part of the bound wherever the bound is used.

The bound leaves out glitches, which a quiet net takes from a switching neighbour and which can upset a register or a clock gate's latch, and it takes each edge's delay change as the capacitance's alone.
An aggressor whose edge is much faster than the victim's couples more than its capacitance alone says, so the early side could fall below a factor of 0 and take hold further than the bound shows.
No tool installed here computes either, so neither is judged.

The bound is a stage of its own, ``make si-bound``, run by ``make signoff`` after the sign-off command, since it reads the sign-off figures.
It extracts the final database without and with the fill as grounded metal (``flow/fill_parasitics.tcl``, section Parasitics), each corner also with its coupling doubled, and times setup at the slow corner and hold at the slow, typical and fast corners, in modes ``func`` and ``shift``, nominal, under the bound and under the bound with the fill (``scripts/fill_bound.tcl``), each corner and mode in a session of its own.
The flow's timing session and the sign-off command's read different figures on the same layout (section Parasitics), so each target is judged as the fill's are: the sign-off figure plus the difference between the bound with the fill and the nominal timing of the same layout (``scripts/si_table.py``).
The target is a slack of at least 0 under the bound with the fill, setup in both modes at the slow corner and hold at every corner, with the SDC's uncertainties and derates.
The clock check of ``make own-checks`` runs under the bound too, for the clock skew, insertion delay and SRAM leads, and the table is an own check of its own, which fails on a missing or unparsed figure.

Clock nets
----------

Every clock net, from the clock ports through the tree, the clock gates and the SRAM clock chains to the register, gate and SRAM clock pins, leaf nets included, is routed on a non-default rule of the layers' least width and twice their least spacing (``flow/clock_rule.tcl``, 0.36 um on Metal1 and 0.42 um on Metal2 to Metal5).
The tree stage puts the rule on after its last buffer, and the ECO puts it on the clock nets that its trim, ``clk_axi`` delay and SRAM chains add; the clock check of ``make own-checks`` fails on any clock net under twice the least spacing.
Spacing takes a clock wire's coupling down and with it both the bound's spread between early and late clock arrivals and the clock's switched capacitance.
Width would take the resistance down, but the tree has a buffer every 200 um at most, and 200 um of least-width Metal4 is about 110 ohms and 27 fF, a wire delay of about 1 ps against stage delays of 100 to 250 ps, so the SRAM leads and the skew gain nothing from it.
A wider wire adds area capacitance to every clock edge, which the power target, with 0.055 mW of room at the fill's bound in release 1.3.1, cannot pay for.
The leaf nets take the rule too, since global routing kept every layer under 44% of its capacity with it, against 42% without (runs r18 and r17, *Run r18: release 1.4, clock nets on a rule and crosstalk*, section Clock nets).

Repair under the bound
----------------------

The ECO repairs setup and hold at the slow, typical and fast corners under the bound, on each round's extraction with its coupling doubled for late paths and left out for early ones and the clock nets' share applied, after it has balanced the clocks on the nominal extraction.
Repair against the bound covers the nominal timing too, since the bound's late paths are never faster and its early paths never slower than the nominal ones.
The ECO's session holds the typical corner beside the slow and fast ones, with an extraction of its own at the rules' nominal values (``flow/extract_stage.tcl``), because hold under the bound can be closest to its limit there: in run r18, which repaired at the slow and fast corners only, one scan input of the time interpolator read +0.007 ns slow, -0.002 ns typical and 0.000 ns fast.

The repair margins stay those of the nominal repair (0.1 ns setup, 0.05 ns hold), since the bound already holds every neighbour at its worst.
The hold margin also has to cover what the ECO cannot see, which is the rerouting after its last repair and the fill, judged after the ECO.
A clock net that the last round's trim adds is timed on estimates, without the bound's doubled coupling and clock share, until it is routed and extracted for ``make si-bound``.

.. list-table:: Worst hold under the bound after the last round's repair and on the final layout, flow timing
   :header-rows: 1

   * - build on run r18's routed database
     - corner
     - after the repair
     - final layout
     - with the fill
   * - run r18, three rounds
     - fast
     - +0.050 ns
     - +0.035 ns
     - not measured
   * - trial r18h, three rounds
     - fast
     - +0.050 ns
     - +0.018 ns
     - +0.011 ns
   * - trial r18h, three rounds
     - typical
     - +0.050 ns
     - +0.038 ns
     - +0.039 ns
   * - trial r18i, four rounds
     - fast
     - +0.050 ns
     - +0.021 ns
     - +0.017 ns
   * - trial r18i, four rounds
     - typical
     - +0.052 ns
     - +0.048 ns
     - +0.041 ns

The r18 row leaves out the read-path registers, which the flow SDC timed without hold uncertainty (below) and which read 0.000 ns on that final layout.
The largest loss, 0.032 ns from rerouting and 0.007 ns more from the fill, is 0.039 ns, so 0.05 ns covers it.

No round checks the rerouting of the last one.
In trial r18h, with three rounds, the third round's SRAM chain stage and trim buffer beside the net into history bank 0's ``A_DIN[31]`` took that net from 47 to 64 fF, and the pin's slew at the slow corner came to 0.612 ns against the 0.595 ns that sign-off allows.
In trial r18i a fourth round's pin check buffered that pin, while the round changed 119 nets where the third had changed 200 (*Trials r18h and r18i: hold under the crosstalk bound at every corner*). Run r19, the release run of 1.5, still ran three rounds, and its sign-off ``electrical`` check passed; four rounds are the setting after it.

The flow SDC gives the clock pins of the time interpolator's products and of the H copies a setup uncertainty of 0.7 ns for repair, and the timer takes a pin's uncertainty in place of its clock's for hold as well.
Those 373 registers were therefore repaired with no hold uncertainty, and in run r18 they ended exactly at the margin in the flow's session, which is 0.000 ns under the sign-off SDCs' 0.05 ns.
The ECO sets the clocks' 0.05 ns of hold uncertainty back on those pins before its repair.

Scan
====

Full scan uses eight chains, seven on ``clk_core`` and one on ``clk_axi``, so no chain changes clock and no lockup latch is needed.
Flops are swapped for scan flops before the power grid is built and stitched by location after global placement, the core chains in west-to-east strips of about 420 flops and the ``clk_axi`` chain with its 78 flops (four-tap placement, run r06).
The first stages of the reset synchronizers stay out of the chains.
In mode ``shift`` both clocks run at 25 MHz from the tester, ``test_mode`` is 1, and ``scan_en`` is timed as an input.
The SRAMs are not in the chains; the memory test covers them and the logic in front of their inputs (section Memory test).
``make views`` writes the chains as stitched in the final netlist, with their ports, clock, length and flops in shift order, for the chip's test (``scripts/scan_chains.py``, *sweetpea-ceq integration notes*, section Scan), and the scan shift check of ``make own-checks`` compares that description with the netlist that it shifts through.
No ATPG tool is installed here, so no test patterns have been generated and the stuck-at coverage is not measured.

ECO readiness
=============

A late functional fix should cost only metal masks, so the layout carries spare cells and a metal-programmable ``ID`` from release 1.2 on.
A fix is first written as an RTL patch, then mapped by hand onto spare gates and flops, and the metal-only ECO stage makes the new connections and routes them again (*sweetpea-ceq integration notes*, section Metal-only changes).

ID straps
---------

The version and ``TAPS`` fields of ``ID`` come from 16 pairs of tie cells, one tie-high and one tie-low for each bit, in their own module (``u_regfile.u_id_straps.g_bit[N].u_high`` and ``u_low``).
Synthesis and the flow keep both cells of every pair, and the idle one on purpose.
Each pair abuts, tie-high on the west, and is fixed beside the read-multiplexer gate that its bit drives, 1 to 5 um away, below the north pins next to the register file.
A bit changes when that gate's input moves from one tie output to the other, a Metal1 or Metal2 edit of a few microns.
The version field counts what software can see: it goes up by one with a change to a register, a field or the block's behaviour, and stays at 1 for a layout-only release, so it reads 1 in releases 1.2 to 1.4, 2 in release 1.5, which added the memory test, and 3 from release 1.6, which mended the AXI slave (*sweetpea-ceq interface specification*, section Registers).

Spare cells
-----------

Spare cells sit in eleven clusters beside the units of the data flow: the register file at its interrupt registers, the stream input and output, pass control, the estimate builder, the read path of each history bank, and the two halves of the equalizer, whose registers span about 1 mm east-west.
Each cluster is placed at the centre of its unit's registers, on the nearest free sites outside the macro halos and the island's keep-out, which also covers the gap between the island's columns, and is fixed right after global placement.

.. list-table::
   :header-rows: 1

   * - cluster
     - cells
   * - each of ten
     - 2 ``sg13g2_sdfrbpq_1``, 2 ``sg13g2_inv_1``, 2 ``sg13g2_nand2_1``, 2 ``sg13g2_nor2_1``, 1 ``sg13g2_a21oi_1``, 1 ``sg13g2_buf_2``, 2 tie-low cells
   * - register file
     - 3 ``sg13g2_sdfrbpq_1``, 4 ``sg13g2_inv_1``, 3 ``sg13g2_nand2_1``, 4 ``sg13g2_nor2_1``, 1 ``sg13g2_a21oi_1``, 1 ``sg13g2_mux2_1``, 1 ``sg13g2_buf_2``, 4 tie-low cells

That makes 117 spare cells (23 flops) and 24 tie cells, 2,324 um2 or 0.47% of the standard-cell area at global placement, within the budget of 1%.
Utilization at the floorplan is 54.61% without them and 54.69% with them, in the outline of release 1.1.
Spares are named ``spare_<cluster>_<cell>_<n>`` (``spare_regfile_nor2_3``), their tie cells ``spare_<cluster>_tie_<n>``.
Every gate input is tied low by a tie cell of its own cluster, with at most 8 loads on it, and every output is open.
Gates and tie cells are dont_touch, and all spares are FIRM, so that repair, the clock tree and detailed placement leave them where they are.

The spare flops are clocked from the ``clk_core`` root before the tree is built, so the tree builder balances them with the ungated registers and they count in the skew.
An ECO that uses one then leaves the clock tree as it is.
Each spare flop takes its reset and scan enable from the nearest register of its unit, so a flop put to use leaves reset with its neighbours without new wiring, at the cost of 23 reset loads that repair buffers like the rest.
A spare flop with a tied reset would have no defined state after reset once used.
The flops are stitched into the chains by location like any other, with D tied low, so they are tested while unused.
A used spare flop has its D taken off the tie cell and joined to the new logic, and its Q drives the new loads beside the next flop's scan input.
It keeps its place in its chain, so every chain keeps its length and order, and only the test patterns through that flop change.
A flop left out of the chains would be untested once used, or would need a scan connection in the ECO.

Memory test
===========

From release 1.5 the block tests its eight SRAMs itself, started by the chip over AXI4-Lite (*sweetpea-ceq interface*, section Memory test, gives the registers, the algorithm, the checkerboard and the cycle count).
We drive each macro through its functional inputs rather than through its BIST port, so that the test also covers the wires and hold cells in front of the pins, the mask path and the read path up to the capture registers that the passes use.
Through the BIST port a delay-buffer ``A_BM`` bit stuck enabled, or a fault on a hold cell in front of ``A_ADDR``, would pass both the march and scan, since the SRAMs are not in the chains, and the BIST port's select has no timing arc in the Liberty.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work
   * - memory test controller
     - ``ceq_mbist``
     - element, operation and word counters, the broadcast of one operation per cycle, fail bits and the first failure, on a clock gate that is open only while a test runs
   * - collars
     - ``ceq_mbist_collar``, one in each SRAM wrapper
     - the collar flops (select, address, enable, write, data), a 2:1 select on every functional input that is not tied, the expected word, and the compare
   * - register file
     - ``ceq_regfile``
     - the start and its judgement, ``MBIST_STATUS`` and ``MBIST_FAILURE``, ``STATUS.testing`` and ``IRQ_STATUS.TEST_DONE``

Macro inputs
------------

Each collar puts its select where the functional signal is still narrow, so that the fan-out behind it is tested too.
On the delay buffers the select sits on the 32-bit half word and on the two half-mask enables, ahead of their copy to both halves of the macro and to its 64 mask pins; on the history banks it sits on the 48-bit word after the port multiplexer, and on the combiner on ``result_data`` at each macro.
The mask pins of the history banks and the combiner are tied to all ones, so they have no select.
The select is a registered signal, held at functional outside a test and by ``test_mode``, and the input paths stay flop to pin within one cycle of ``clk_core``.
The select adds one gate to each of them, which eases their hold repair (about 1.0 ns at the slow corner) rather than taxing their setup.

The collar flops copy each operation from the controller's broadcast one edge later.
The select and the data bit each drive 16 multiplexers at most, from copies that synthesis keeps apart (``g_select[c].select_copy``, ``g_data[c].data_copy``), and every test register is held to the datapath load limit of 24 (section Register classes).

Algorithm and patterns
----------------------

March C- runs twice, with a solid and with a checkerboard background, and a mask element follows on the delay buffers, the only macros with a partial write mask.
For each half it writes the background with the full mask, writes the inverse under that half's mask and reads the word, so a mask bit stuck enabled changes a bit of the other half and one stuck disabled leaves a bit of its own half unchanged.
Each half starts from a full-mask write, so the second half cannot inherit the first half's inverse.
All eight macros run at once over a common word counter; a 256- or 512-word macro idles while the counter is above its depth.
The test takes 26,629 cycles (0.266 ms): 20 x 1,024 operations of the marches, 6 x 1,024 of the mask element, and 5 cycles for the last read to reach its compare.

The checkerboard is physical.
The kit's SRAM datasheets give ``ADDR[1:0]`` as the column address with four columns for each data bit, the row address as ``ADDR[R:2]`` inverted, and the two sub-arrays mirrored about the row decoder.
Neighbouring columns in a row then hold words whose ``ADDR[0]`` differs and neighbouring rows words whose ``ADDR[2]`` differs, while the columns of two neighbouring data bits are four apart, so the value ``ADDR[0] XOR ADDR[2]`` in every bit of the word makes each bit cell differ from its four neighbours.
A logical checkerboard by word address or by bit index would leave each bit line at one value.
The datasheets' formula for the column order carries constants of another macro size (32 columns per bit, a mirror at bit 12), so we take the mirror at the middle of the word; the phase of the pattern in each sub-array does not matter, since the sub-arrays do not touch.

Compare
-------

A read's word is taken by the capture register that the pass already uses next to the macro: the delay buffers' and the combiner's read capture, and the history banks' capture of bits [31:0].
The history capture holds only the estimate half of the 48-bit word, so each history collar adds a 16-bit register on ``A_DOUT[47:32]``, loaded on test reads alone; its one load per bit is small against the bank's read.
The capture registers load on a test read as well as on a pass read, and the collar compares the captured word with the expected word one cycle later, so no gate is added to the raw ``A_DOUT`` nets.
Since every bit of a word carries one value, the compare is an AND and an OR over each half of the word.

Start and state
---------------

A start write holds ``in_ready`` low at once and is judged two cycles later, when an RE taken with it has been decoded and shows in ``receiving``: the test starts only when no transmission is open, no build or pass is pending or running and no test is running, and otherwise the write answers SLVERR and ``in_ready`` is released.
The test clears the delay buffers' record of the word at each macro's output, since it changes what the outputs hold, and touches no other register of the stream units, which hold no state between transmissions that a transmission reads.
A core reset stops the test, and the collar flops return every select to functional at the reset edge.

Scan, timing and power
----------------------

The controller and collar flops are scan flops in the existing chains, and ``test_mode`` holds every select at functional, so neither shift nor capture starts a test or drives a macro.
The test runs in mode ``func`` at 100 MHz with the same uncertainties, and no timing exception is added.
The broadcast is registered at the controller and again in each collar, so the wires of up to 1 mm from the controller at the north centre to the corner macros have a whole cycle.
In functional use the clock gates keep the controller and the collars still, and every collar flop rests at 0.
During a test every macro is accessed in nearly every cycle. The first plan put that at about 52 mW in the SRAMs from the datasheets' typical power per MHz; the sign-off command's power check on a bench run of the test, at the typical corner with the kit's Liberty, gives 28.89 mW in the SRAMs and 42.41 mW for the block (run r19, *sweetpea-ceq integration notes*, section Memory test).

At synthesis the controller and the eight collars take 2,719 cells and 40,727 um2 (controller 435 cells, a history collar 289, a delay-buffer collar 246, a combiner collar 318), against a budget of 3,000 cells and 50,000 um2 (``make test-cells`` in run r19, which synthesizes the block with the flow's recipe and the hierarchy kept); the start logic in the register file and the capture enables in the units are not in that count.
The flat synthesis grows from 27,810 cells (release 1.4) to 29,975 (run r19), by the sign-off command's count.

RTL freeze
==========

The RTL in ``rtl/`` is frozen at commit 8266918, which adds the memory test (section Memory test) for review row R30; its first commit, 7a67b48, had two faults that the memory-test bench found, both in the test's start and end.
That RTL is release 1.5's, and ``make`` builds release 1.5's layout from it.
The AXI slave's fix for review row R40, with the ``ID`` version 3, is the metal-only change ``eco/axi_handshake`` on that layout (section ECO readiness).
Its patch to the slave, the register file and the bench is applied to copies in the ECO build and never to ``rtl/`` or ``tb/``, and the block is handed off as the ECO build.
Coverage and mutants of the handed-off design are measured on those copies (*sweetpea-ceq verification*, sections Mutant survivors and Coverage).
Before release 1.5 the RTL was frozen at commit b8ee500, the build with four taps.
The first freeze, at commit bde9d47 with three taps, was lifted for two reasons.
The tap count had been chosen from placed counts that held one tie cell for every tied pin (see *Tap count*).
The random runs of the sign-off comparison between layout and RTL differed on registers whose fan-in held flow clones of registers without a reset, so the registers that the layout may copy now take the core reset (*sweetpea-ceq verification*, section Layout against the RTL).
The bench cases were written again from the model for four taps, and the workload gained segments long enough for a pass to read all four taps.
A later change to the RTL needs a reason from a report, a review or a failing test, and names it in its commit.
Release 1.1 changed the delay buffer after the freeze, for the sign-off power report of release 1.0, in which the two delay buffers took 8.1 mW of 32.7 mW and read every word twice (*Run r13: clock balance and power*).
Release 1.2 moved the version and ``TAPS`` fields of ``ID`` into tie cells of their own (see *ECO readiness*), since as synthesis constants they left a metal-only change nothing to connect to.
