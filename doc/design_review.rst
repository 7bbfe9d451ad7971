============================
sweetpea-ceq design review
============================

The plan was reviewed before design work by working concrete cases through it.
Each row below is a case that failed on the plan as first written, the fix that the specification now carries, and the test or run that covers it.
Rows R10 to R14 come from a second reading of the plan, and rows R15 and R16 were found while writing the specification.
Rows R17 and R18 come from the change from three taps to four, for which every earlier row was worked again with four taps and still holds.
Rows R19 to R23 come from a reading of release 1.1's records, views and flow scripts, before the block was made ready for metal-only changes.
Row R24 comes from a reading of release 1.2's records and load check.
Row R25 comes from a reading of release 1.2.1's records, integration notes and final stage, before the block was handed to a chip.
Rows R26 and R27 come from a reading of release 1.3's records, plan, integration notes and reports.
Rows R28 to R30 come from a reading of release 1.3.1's records, plan, integration notes, clock tree script and layout picture, and row R31 was found while the crosstalk bound was built.
Rows R32 to R38 come from a reading of the first plan of the memory test against the requirements, the kit's SRAM views and datasheets and the RTL of release 1.4, row R39 from a reading of release 1.4's crosstalk records, and row R40 from a reading of the AXI slave of release 1.5 against the AXI reset rules.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The delay-buffer address used a fixed stride of 36 words per symbol, so an NB-IoT group of 8 reached word 4,001 and wrapped onto data that still waited for its pass.
     - serious
     - The stride is the number of subcarrier pairs in use (6 or 36), so the largest address is 671 or 1,007.
     - bench case ``nbiot_group8``
   * - R2
     - The hop marker stood on the first RE of the new group, so the pass of the last group before the hop started late and met the new group's reference accumulation on a single-port bank.
     - serious
     - The hop marker stands on the closing RE of the last group before the hop, whose pass starts at its own close, and a group's first RE waits until no build or pass is pending or running.
     - bench case ``hop``
   * - R3
     - An invalid newest tap moved its weight to the oldest valid tap, which triples the error for a drifting channel at the end of a transmission.
     - minor
     - The weight moves to the nearest valid tap in time.
     - model tests, bench cases ``hop`` and ``workload``
   * - R4
     - An asynchronous reset of one domain cleared flops at different times in a cycle, so an AXI write could land torn, and a ready flop could accept a transfer after the logic behind it was in reset.
     - serious
     - Each reset is synchronized to assert and release at a clock edge, each side ignores the other's handshake while the other is in reset, and an access in flight at a core reset gets SLVERR.
     - bench runs ``reset_core``, ``reset_axi``, ``reset_both`` and ``reset_sweep``
   * - R5
     - Settings written during a pass had no defined outcome, so a weight row could be read half old and half new, and a group size meant for the next transmission could change the current one.
     - serious
     - Group settings go to a next set that is latched at a transmission's first RE, and weight writes are refused with SLVERR unless the block is idle.
     - bench case ``settings``
   * - R6
     - ``irq`` came from the core domain but is budgeted on ``clk_axi``, so it missed setup by about 2.7 ns.
     - serious
     - ``irq`` is a register on ``clk_axi`` in the AXI slave.
     - sign-off timing of ``irq`` in mode ``func``
   * - R7
     - ``H`` and ``Y`` at E3 each fed several 16x16 multipliers, so every bit drove about 48 gates in the tightest stage.
     - serious
     - One register copy of ``H`` and ``Y`` for each product that reads it, kept through synthesis.
     - the fanout check on the placed netlist and the clone report
   * - R8
     - Hold at the SRAM inputs was budgeted at the fast corner only, but it is largest at the slow corner.
     - minor
     - Hold repair at both corners, with 700 to 1,000 hold cells in the cell estimate.
     - sign-off hold at both corners
   * - R9
     - The tap count was to be chosen by comparing a synthesis count with a target that counts placed cells.
     - minor
     - Cells are counted at synthesis for both tap counts and ``TAPS`` is set from the first placement with repair.
     - runs r01a and r01b, with the count corrected in R17
   * - R10
     - NB-IoT groups of 8 sent without gaps: the first data REs of group ``n + 2`` were accepted before its first reference RE and overwrote the delay-buffer words that the pass of group ``n`` still read.
     - serious
     - The hold applies to the first RE of every group, data or reference, until no build or pass is pending or running.
     - bench cases ``nbiot_group8`` and ``workload`` (sent without gaps)
   * - R11
     - A new transmission that followed the previous one's close at once latched its settings while the previous transmission's last two passes still ran with them.
     - serious
     - The same hold covers a transmission's first RE, so the settings latch waits for the last pass to end.
     - bench case ``settings``
   * - R12
     - Merged tap weights added in 12 bits wrapped, so a row of 512, 512, 512, 512 in a one-group transmission became -2048 and inverted the channel, and an unbounded model disagreed with the RTL.
     - serious
     - 1.0 is 1024, merged weights are added in 14 bits and saturated to 12 bits, in the model and the RTL alike.
     - model tests, bench case ``weights``
   * - R13
     - The AXI slave sampled the core reset one ``clk_axi`` edge late, so it accepted a request 10 ns after the register file entered reset.
     - serious
     - The synchronized core reset reaches the AXI slave first and the core flops four ``clk_core`` edges later, and the core minimum reset length covers the delay.
     - bench runs ``reset_core`` and ``reset_sweep``
   * - R14
     - A transmission could start between the two writes of a weight row and use a row that was half new.
     - serious
     - ``WEIGHT_LO`` goes to a staging register and ``WEIGHT_HI`` copies the whole row in one cycle, both only while idle.
     - bench case ``settings``
   * - R15
     - The combiner gap rule was stated for any gap, but the read and write of two REs across a subframe boundary meet in one macro exactly when ``K`` plus the gap is odd.
     - minor
     - ``K`` is shown to be always even, and the gap is exactly two cycles, which also keeps the weight registers steady until the last RE has left S2.
     - bench cases ``workload`` and ``nbiot_group8`` (several subframes per pass)
   * - R16
     - The plan saturated the numerator and denominator of each RE, but with a rounding shift of 14 neither can exceed its field, so that logic could never act.
     - minor
     - No saturation at that point; only the combiner sums saturate.
     - model tests
   * - R17
     - Run r01 set ``TAPS`` to 3 from placed counts that held one tie cell for every tied pin, 29,940 cells with three taps (3,007 tie cells) against 33,766 with four (3,307). Without the per-pin tie cells the counts are 26,933 and 30,459, the target sizes of three and four taps, so the block had been cut to the smaller option on a count of tie cells.
     - serious
     - ``TAPS`` = 4 with eight SRAMs. The flow shares tie cells after global placement, one for up to 8 pins of a 40 um tile, and the outline counts them that way. The registers that the layout may copy take the core reset, which also frees their reset pins of tie cells.
     - four-tap placement of run r06, with 2,791 tie cells at the floorplan, 650 after global placement and 34,602 cells after repair
   * - R18
     - The random runs of the ``rtl`` check in the three-tap sign-off (runs r02 and r05) gave 268 differences from the RTL in the time interpolator's products at the first pass after reset. Each differing bit had in its fan-in a flow clone of a register without a reset, which the random runs start from a state of its own while its source starts like the RTL.
     - minor
     - The registers that the layout may copy take the core reset, so a clone starts from its source's state after reset. These are the time interpolator's weight and ``H`` copies, the equalizer's ``Y`` copies, the stream input's store and reference fields, the accumulator's and builder's bank selects, the builder's differences, and pass control's descriptor, weight, select and advance registers.
     - the random runs of the ``rtl`` check pass from run r09 on; its proofs fail from the clone stage on, which the command's ``equiv`` proves equal to the synthesized netlist that passes them (run r10, *sweetpea-ceq verification*, section Layout against the RTL)
   * - R19
     - The layout had no spare cells, and the fields of ``ID`` came from synthesis constants, so a late fix or a new version number had nothing to connect to in the metal layers.
     - serious
     - Eleven clusters of spare gates and scan flops (117 cells, 0.47% of the cell area) beside the units, and a tie-high and tie-low pair for each bit of the version and ``TAPS`` fields, all fixed after global placement (*sweetpea-ceq design plan*, section ECO readiness).
     - run r14 (cells present and unmoved in the final database) and the metal-only trial on it, run r14r
   * - R20
     - The LEF abstract carried no antenna figure on any pin, named both clock pins ``USE SIGNAL``, and left a 10.71 um strip along the south edge unblocked on Metal1 to TopMetal1.
     - serious
     - Gate area on every input and diffusion area on every output from the cells on the pin's net, with the block's own metal and cut area by layer, ``USE CLOCK`` on the clocked ports, and every layer blocked over the whole die.
     - items ``lef_antenna``, ``lef_clock`` and ``lef_obstruction`` of ``make check-views``, each with a bad input in ``make own-checks-bad``
   * - R21
     - Mutant survivor 107, delay buffer 0's macro enabled in every cycle, was listed as beyond any test, although the plan's rule of one macro read for each word of a pass is broken by it.
     - minor
     - An own check plays every bench run again under a top that watches both delay buffers' macro pins and fails on a second read of a word before the next write.
     - ``make check-reads``, whose bad input is that mutant (*sweetpea-ceq verification*, section Delay-buffer reads)
   * - R22
     - Each ECO round left a congestion report in a file named ``-start_incremental`` in the checkout. The global router keeps a pointer to the report's file name instead of a copy, and the name passed in the ECO's first global route was freed before the router read it again.
     - minor
     - Each report name stays in a session variable for the whole stage, in the global-route stage and the ECO alike.
     - the router's source; no run since has ended its incremental route congested, so the fix has not been seen to act (run r14 wrote no congestion report and no stray file)
   * - R23
     - The records of release 1.1 said that the kit's extra DRC rules had not been run, but the record run's DRC had run them (862 rules against the release run's 590), with no marker.
     - minor
     - Run r13's record is corrected, and every release record states what its record and release runs each ran.
     - runs r13 and r14 (DRC logs of the record runs)
   * - R24
     - The load check and the clone stage counted as datapath only the pass pipeline's units and pass control's weights. The stream input, the RS accumulator, the estimate builder and the register file's weights went uncounted, and the estimate builder's difference sign bits ``difference_i[16]`` and ``difference_q[16]`` drove 29 and 27 loads in release 1.2 (run r14) while the records listed them as control registers.
     - serious
     - A register-class table in the specification gives every register of every unit a class (datapath, select or control), ``flow/register_groups.tcl`` follows it and the load check compares the two; the clone stage copies the difference sign bits from placed timing like the other datapath registers (*sweetpea-ceq design plan*, section Register classes).
     - the load check of ``make own-checks`` (items ``plan_table``, ``register_classes``, ``datapath_loads``), which fails on run r14's database and on three bad inputs of ``make own-checks-bad``: an estimate-builder clone folded back, a plan table that differs, and a flow table with a register left out; release run r15
   * - R25
     - The block's LEF blocks Metal1 to TopMetal1 over the whole die, so the chip's fill cannot enter it, yet the final stage placed filler cells only: the GDS held no Activ or metal fill, no run had measured density, and the integration notes said nothing of fill. The kit's windowed density rules (800 by 800 um) lie wholly inside the die, and release 1.2.1 (run r15) stood at Activ 30.1%, Metal1 to Metal5 13.6 to 26.6% and TopMetal1 5.8% of the die, under the kit's global least of 35% (25% on TopMetal1).
     - serious
     - A fill stage fills Metal1 to Metal5, TopMetal1 and, outside the cells, Activ, clear of the clock trees, the critical paths and the delay-buffer read paths and never on TopMetal2; the metal-only ECO fills its own GDS again; the kit's density rules run in a configuration of their own, and the fill's effect on timing and power is bounded with the fill as grounded metal (*sweetpea-ceq design plan*, section Fill; *sweetpea-ceq integration notes*, section Fill and density).
     - ``signoff run signoff/ceq_density.toml --only drc`` on the filled GDS (every density rule but the chip's TopMetal2 rule passes), the sign-off command's DRC and LVS on the filled GDS, ``make fill-bound``, the fill check of ``make own-checks`` with two bad inputs of ``make own-checks-bad``; release run r16 and rehearsal r16r
   * - R26
     - Current density in the power grid had never been judged: the sign-off command's ``ir`` check judges the static drop only, and no record, plan section or integration note gave a figure. The via stacks into the SRAMs' supply pins and under the chip's TopMetal2 crossings were the likely tight places, and the chip needs the current at each crossing to size its own TopVia2 arrays.
     - serious
     - An own check judges every metal resistor and via array of both rails in the sign-off run's grid model against the kit's average limits, and lists each feed point's current, whose sum must equal the rail's current (*sweetpea-ceq design plan*, section Current density; *sweetpea-ceq integration notes*, section Power).
     - the current density check of ``make own-checks``, with two bad inputs of ``make own-checks-bad`` (a Metal1 rail resistor over its limit, a feed point left out); release run r17
   * - R27
     - The hand-off GDS held the time of writing in its header and cells, and the views' SPEF in its ``*DATE`` line, so two builds of the same layout gave different files, and a chip could not match a received GDS to its release record by checksum.
     - minor
     - The GDS is written without time stamps and the SPEF with a fixed ``*DATE`` line, and the release record gives the SHA-256 of each hand-off view.
     - release run r17 (checksums in its record)
   * - R28
     - Crosstalk had never been bounded. Both timers ground every coupling capacitor at its own value, the clock nets were routed at the router's least spacing (55 to 89% of their wire length by layer lay within twice the least spacing of another net in run r17), and coupling was 44.5% of the capacitance of all nets. Under the Miller bound run r17's layout reads func setup -0.979 ns and hold -0.701 ns at the slow corner and -0.192 ns at the fast corner, with the fill at its bound.
     - serious
     - Every clock net, leaf nets included, is routed at twice the least spacing on a non-default rule; the ECO repairs setup and hold under the bound; ``make si-bound`` judges every timing target under the bound with the fill, as sign-off figure plus effect (*sweetpea-ceq design plan*, section Crosstalk).
     - the crosstalk table of ``make own-checks`` and the clock check's rule item, each with a bad input of ``make own-checks-bad``; ``make clock-spacing``; release run r18
   * - R29
     - The chip's test had no scan description and no shift-mode timing view: the integration notes named the scan ports but not the chains, the Liberty views were written in mode ``func`` only, and no record said that no ATPG had run.
     - minor
     - ``make views`` writes the chains from the final netlist (ports, clock, length, flops in shift order) and Liberty views in mode ``shift`` at both corners; the integration notes give the chains, the shift settings and that no ATPG has run.
     - the scan shift check of ``make own-checks`` compares the description with the netlist, with a bad input (two flops swapped); the sign-off command's ``rebuilt`` check on the new views; release run r18
   * - R30
     - The SRAMs' BIST ports are tied off inside the block, so the chip has no production test for the arrays, and neither the README nor the integration notes said so.
     - minor
     - Release 1.4 stated it in the integration notes and the README. Release 1.5 adds a memory test run over AXI4-Lite, which drives every SRAM through its functional inputs (*sweetpea-ceq interface*, section Memory test; *sweetpea-ceq design plan*, section Memory test).
     - the memory-test bench and the main bench's test phases (*sweetpea-ceq verification*, section Memory test); release run r19
   * - R31
     - The flow's extraction wrote the fast corner's SPEF at 0.80 of the nominal resistance and capacitance where 0.89 was meant, since ``adjust_rc`` scales the extracted values and the flow had applied the fast factor as a step from the slow one. The flow's fast-corner repair, the hand-off views' fast SPEF and the fill bound's fast figures all took it; the sign-off command's own extraction did not.
     - serious
     - Each corner's factor is applied to the extracted values directly.
     - the extraction totals of run r18 (fast at 0.89 of nominal; *Run r18: release 1.4*, section Crosstalk)
   * - R32
     - The compare took a history bank's read word from the E1 capture register, which holds only bits [31:0] of the 48-bit word. Bits [47:32] hold the upper reference sum, which the accumulator and the builder read raw, so a bank with bit 40 stuck at 0 would pass.
     - serious
     - Each history collar has a 16-bit test register on ``A_DOUT[47:32]``, loaded on test reads alone, and compares it with the capture of bits [31:0].
     - memory-test bench run with a stuck bit in [47:32] of a history bank, flagged on that bank alone
   * - R33
     - A start written in the same cycle as a transmission's first RE was accepted, since ``in_ready`` is a register and the block's idle state shows the RE one edge late. A second RE was then taken, the test reset the stream state, and every group closed two REs late.
     - serious
     - A start write holds ``in_ready`` low from the next cycle, is judged two cycles after the write against the state that an RE taken with it leaves, and then starts the test or answers SLVERR and releases ``in_ready``.
     - memory-test bench run with a start write in each cycle from before to after a transmission's first RE, on a pass and on a running test, the stream output then compared with the model
   * - R34
     - Through the SRAMs' BIST ports the test would never reach the functional inputs: a delay-buffer ``A_BM`` bit stuck enabled or a fault on a hold cell in front of ``A_ADDR`` would pass both the march and scan, since the SRAMs are not in the chains, and would spoil every odd RE's write in use.
     - serious
     - The test drives each SRAM through its functional inputs, with a 2:1 select in each collar placed where the signal is still narrow (the delay buffers' half word and half-mask enables). The BIST ports stay tied off, which also leaves out their select, which has no timing arc in the Liberty, and the BIST clock's power.
     - memory-test bench runs with faults on functional input nets (address, data and enable nets and mask enables) of each kind of macro, each flagged on its macro
   * - R35
     - The checkerboard was logical, by word address. The kit's datasheets put the column bits at the low address bits, four columns for each data bit, and invert the row bits, so a logical checkerboard leaves each bit line at one value.
     - minor
     - A physical checkerboard: every bit of word ``a`` takes ``a[0] XOR a[2]``, derived in the specification from the datasheets' scrambling.
     - the specification's derivation; memory-test bench check of the written pattern on one macro
   * - R36
     - The mask element wrote the inverse under the upper half's mask and then again under the lower half's, so its second write rewrote a value already there, and an upper-half mask bit stuck enabled was missed.
     - minor
     - Each half's pass starts from a write of the background with the full mask.
     - memory-test bench runs with a mask bit stuck enabled and one stuck disabled in each half
   * - R37
     - The test's data flops drove 32 macro pins each on the 64-bit macros, over the load limit of 24.
     - minor
     - The select and the data bit are copied in the RTL, each copy driving at most 16 multiplexers, and every test register is a datapath register for the load limit and the clone stage.
     - the load check of ``make own-checks`` and the clone report of release run r19
   * - R38
     - A start written while a test ran was accepted, since the idle state left the test out; the cell budget of 30,000 um2 had no room for R32 and R34; and the test time was given as 22,000 cycles.
     - minor
     - Idle includes a running test. The budget is 3,000 cells and 50,000 um2 at synthesis, and the die goal 3,000,000 um2. The specification gives the test time from the algorithm, 26,629 cycles (about 29,000 in the first plan, which counted eight operations per word for the mask element where it has six).
     - memory-test bench run with a start on a running test and the exact cycle count; ``make test-cells``
   * - R39
     - Release 1.4 repaired hold under the crosstalk bound to exactly zero at the fast corner in the flow's own timer and not at all at the typical corner: the bound column of run r18 read 0.000 ns fast and -0.002 ns typical, and the judged margins of +0.013 and +0.018 ns came from the sign-off command's Liberty revision, which reads more hold than the kit's.
     - minor
     - The ECO repairs hold under the bound at the slow, typical and fast corners, and every corner must read at least 0 in the flow's own timer as well as when judged.
     - the crosstalk table of ``make own-checks`` (flow reading and judged, every corner); release run r19
   * - R40
     - A master whose reset falls between the edge at which the slave raises its ready and the next one drops its valids, and its lines then carry anything. The slave took that next edge as the handshake without looking at the valids and performed the lines' write (``IRQ_ENABLE`` read 1 where no write had offered it, a ``WEIGHT_HI`` row took random data), since its own reset comes two edges after the pin.
     - serious
     - The slave takes an access only at an edge where its ready and the valids are both high, and otherwise drops its ready. An access is in flight from its handshake until its response is taken, and a write whose handshake the reset prevented is not performed. ``ID`` version 3. The fix is the metal-only change ``eco/axi_handshake`` on the frozen design's layout: 15 spare cells and the tie cells of ``ID`` bit 8.
     - bench runs ``reset_axi``, with a read and writes withdrawn by the AXI reset before their handshake, on the patched RTL and on the hand-off's netlists (``gatesim``, run r22); ``rtl`` and ``equiv`` of ``signoff/ceq_eco.toml`` on the changed layout (run r22)
