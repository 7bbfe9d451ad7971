======================================
Run r13: clock balance and power
======================================

Release 1.0 (run r11) signed off with ``clk_core`` registers spread over 0.499 ns at the slow corner and 32.74 mW on the workload at the typical corner.
Release 1.1 aims at a spread of 0.25 ns at most, with no later insertion delay than 2.807 ns, and at 10% less power, with every other figure of 1.0 held.
This record gives the causes that the reports showed, the trials, and the changes that the flow and the RTL took.

Where the power went
====================

The sign-off power run of r11 puts 16.65 mW in the SRAMs (51%), 6.75 mW in the clock network (21%, tree, balancing, trim, leaf and SRAM chain buffers and clock gates), 5.38 mW in the flops (16%) and 3.96 mW in other logic and repair buffers (12%), at the typical corner on the workload; leakage is 0.01 mW of it.
Its instance table gives each cell's share, and the table at the end of this record compares the releases.

SRAMs
-----

Each macro's enable is asserted only on cycles whose access is used.
On the workload the delay buffers' enables were high 41% and 37% of cycles, half of them writes, the combiners' 33%, half of them writes, and the history banks' 20% to 29%, nearly all reads, since a pass reads every bank that holds a valid tap.
An access costs about 110 pJ to write and 92 pJ to read a delay-buffer word, against under 0.5 pJ for an idle clock edge, so the enables' duty sets the SRAMs' power.
One access in four of the delay buffers was a waste, though.
A word holds two REs of a subcarrier pair, and the pass reads the pair's REs one after the other, so it read each word twice.
The macro's output holds the word of its last read (the kit's model sets ``A_DOUT`` only on an enabled read), so the RTL now lets the second RE of a pair skip the macro.
A write ends the hold, since it may change the word.
This change needs no new port or timing path, and the bench, coverage and mutants pass on it (30 of 30 and 15 of 20, with one more survivor, *sweetpea-ceq verification*, section Mutant survivors).

Clock network
-------------

The tree of r11 held 381 ``sg13g2_buf_16`` and 708 ``sg13g2_buf_8`` among its 1,155 cells, although the tree builder's list held ``buf_2`` to ``buf_8``.
The log and the tree builder's behaviour show four causes:

* The root buffer (``buf_16``) served three roles: the root of each of the 39 trees, every one of the 47 latency-balancing buffers (``delaybuf_*``), and the buffer at every leaf branch point of the H-tree, about 320 of them. Gated trees of up to about 200 registers skip sink clustering, so such a ``buf_16`` drove about six registers.
* Left without a named cluster buffer, the tree builder sized one for a wire across the whole core and fell back to the largest cell of the list, ``buf_8`` ("Sink buffer is sg13g2_buf_8", 167 of them).
* Trunk segments took the largest listed cell, with a buffer every 100 um.
* The tree stage's trim used the last cell of the list, ``buf_8``.

At full clock rate a ``buf_16`` costs about 14.5 uW of internal power, a ``buf_8`` 7.4 uW and a ``buf_4`` 3.7 uW.
Eight registers and a 50 um cluster are 30 to 45 fF, which a ``buf_4`` drives at 0.05 to 0.12 ns of slew at the typical corner.

Flops
-----

370 registers of ``clk_core`` have no clock gate and took 1.65 mW at full clock rate: the stream input's word and position fields, the RS accumulator's fetch and add stages, the reference and store fields, the register file's marker counters, and the valid and reset stages.
These load on nearly every cycle that the west port delivers an RE (``in_valid`` was high 87% of the workload), so a gate would save little of it, and they were left ungated.

Where the skew came from
========================

The routed database of r11, timed once with placement estimates and once with the flow's extraction, places the growth from 0.33 ns to 0.53 ns in a few long clock nets:

.. list-table:: ``clk_core`` register arrivals of r11 at the slow corner, ns
   :header-rows: 1

   * - database and parasitics
     - min
     - mean
     - max
     - spread
   * - tree stage, estimates
     - 2.254
     - 2.450
     - 2.580
     - 0.326
   * - after timing repair, estimates
     - 2.233
     - 2.436
     - 2.565
     - 0.332
   * - routed, estimates
     - 2.250
     - 2.451
     - 2.585
     - 0.336
   * - routed, extracted
     - 2.309
     - 2.500
     - 2.839
     - 0.530

Hold repair, legalization and the SRAM chains moved register arrivals by only -0.004 to +0.020 ns.
In total the clock wire came out 8% above the estimate, but a handful of long Metal4 and Metal5 nets, routed round the SRAMs, came out at 1.6 to 3.8 times it (``delaynet_16_clk_core`` 358 um and 49 fF estimated, 930 um and 188 fF routed; ``clknet_3_1_0_clk_core_regs`` 88 fF against 242 fF).
Driven by ``buf_8``, their sinks saw 0.25 to 0.32 ns of slew, which slowed the next stage too.
The late end was the register file's active-settings gate, whose clock input arrived 0.38 ns later than estimated, the settings clones on it and some ungated RS accumulator registers.
The early end was pass control's walk gate, already the earliest at the tree stage.

Changes
=======

* Tree stage: ``buf_8`` for roots, trunks and balancing chains, ``buf_4`` for sink clusters, register drivers and the trim; a tree buffer that drives only registers takes ``buf_4`` where the slew at its loads stays within 0.2 ns at the slow corner; the tree is legalized before the trim, since legalizing only at the end moved the earliest registers by up to 60 ps after it; buffers every 200 um.
* ECO on the routed database, in each of its two rounds: a trim of ``clk_core`` register arrivals on the extracted clocks, one move a round (a balancing buffer off the latest register's branch where one of its nets is a short stub, else the next size for the branch buffer that drives the most wire, or a buffer in front of the highest node whose subtree stays early enough), then ``clk_axi`` delay buffers at its root if its mean falls behind, then the SRAM leads.
* RTL: the delay buffer reads a word once for a subcarrier pair.

Tree-stage trials
=================

Each trial rebuilt only the clock-tree stage on the same placed database (the clone rule of release 1.0.1), and was judged by the stage's clock report and by the clock network's power at the typical corner from the placement estimates, with every input at an activity of 0.1 and the clocks at full rate.
Skew and insertion are ``clk_core``'s at the slow corner.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - tree cells, buf_16/8/4/2
     - clock power, mW
     - skew, ns
     - insertion, ns
   * - base
     - the tree of release 1.0.1
     - 369/703/63/15
     - 14.91
     - 0.241
     - 2.260 to 2.501
   * - A
     - ``buf_4`` everywhere, ``buf_2`` trim
     - 0/0/1079/77
     - 8.53
     - 0.466
     - 3.091 to 3.558
   * - B
     - A with buffers every 200 um
     - 0/0/926/63
     - 7.85
     - 0.525
     - 2.707 to 3.232
   * - C
     - ``buf_8`` roots and trunks, ``buf_4`` clusters, leaf and balancing buffers resized down to ``buf_2``
     - 0/257/101/612
     - 7.82
     - 0.506
     - 2.168 to 2.674
   * - D
     - C without the resizing
     - 0/694/222/56
     - 10.19
     - 0.295
     - 2.045 to 2.340
   * - F
     - D with register drivers at ``buf_4``
     - 0/291/621/62
     - 8.84
     - 0.251
     - 2.074 to 2.326
   * - G
     - F with up to 120 trim rounds
     - 0/291/623/76
     - 8.89
     - 0.269
     - 2.074 to 2.344
   * - H
     - G with balancing buffers at ``buf_4``
     - 0/257/659/84
     - 8.78
     - 0.528
     - 2.187 to 2.715
   * - K
     - J with a ``buf_2`` trim
     - 0/298/608/79
     - 8.88
     - 0.367
     - 1.985 to 2.352
   * - L
     - J with ``buf_4`` trunks
     - 0/107/860/18
     - 8.28
     - 0.429
     - 2.363 to 2.792
   * - J, taken
     - F, legalized before the trim, buffers every 200 um
     - 0/298/712/13
     - 9.18
     - 0.230
     - 2.050 to 2.280

``buf_4`` trunks (A, B, L) raised the insertion delay by 0.3 to 1.0 ns, and resizing balancing or leaf buffers after the tree was built (C, H) broke the balance that the tree builder had set, so trunks and balancing chains stay ``buf_8``.
With r11's workload activity on the matching pins, trial J's clock network came to 4.40 mW against 6.96 mW for the base tree.
Carried to global route once each, the base tree and J gave a spread of 0.312 and 0.333 ns, and J needed 42 hold cells there against 199.
Trial E (a finer trim step) changed nothing, and trial I was a copy of G with probes, which found that legalizing only at the end moved the earliest registers by up to 57 ps after the trim.

ECO trim trials
===============

On r11's routed database, the ECO's trim took the spread from 0.529 to 0.239 ns in the flow's final report, with the maximum insertion delay at 2.662 ns, ``clk_axi`` 0.088 ns behind and delay buffer 1's lead at 0.503 ns.
The trim predicted 0.144 ns: a pin that joins a net with extracted parasitics is timed as if it sat at the driver until the net is routed again, and the router added up to 0.087 ns.
Five later variants of the trim (booking that wire delay, a minimum gain for resizes, a cap on raising the early end, a ``clk_axi`` step) each stalled in detailed routing with 20 to 56 violations and were stopped; in one, all 20 were shorts of a 930 um net, merged by a balancing buffer's removal, to the Metal5 stripes over the SRAMs.
A repeat of the first variant stalled too, in the routing pass after antenna repair, so the ECO's detailed routing does not always settle the same way.
The flow therefore runs the trim in both rounds of the ECO, the second on the first one's extracted result, and adds ``clk_axi`` delay where its mean falls behind.

Full-flow trials
================

Trial r13a built the new RTL with the smaller tree cells and the ECO trim from synthesis to the views, and the whole sign-off ran on a copy of its build.
It met the spread (0.208 ns on sign-off's parasitics, insertion 2.22 ns on average) and the power (28.81 mW), with func setup +0.710 ns, shift +0.195 ns and fast hold +0.049 ns, but failed two checks.
The electrical check found two branch buffers below the estimate builder's south gate driving 16 registers each, over the kit's fanout limit of 8; the tree stage now splits any tree net over 8 loads among leaf buffers and its trim removes no balancing buffer whose driver would exceed 8.
The project's latency check, run on the flow's own extraction, found stage 3 at 0.394 ns and stage 2 at 0.547 ns against 0.5 ns: with the clock spread taken out, the time interpolator's products and the ``H`` copies lost the useful skew that they had had.
The flow SDC now gives those registers' clock pins 0.4 ns more setup uncertainty than the 0.3 ns of the sign-off modes, so that repair aims at 0.5 ns on them, while sign-off times them with 0.3 ns as before.
The record check failed too, as expected, since it compares with run r12's figures.

Trial r13b added both fixes and was built in full once.
In the flow's own reports it ends with a spread of 0.197 ns (insertion 2.272 to 2.470 ns), ``clk_axi`` 0.029 ns after ``clk_core``, SRAM leads 0.401 to 0.475 ns, stage slack 0.605 ns at worst (stage 2), no tree net over 8 loads, and fast hold +0.035 ns.
Its tree stage, rebuilt alone with the committed script, came out identical to the trial's, instance by instance and net by net.

.. list-table:: Power at the typical corner on the workload, mW, by the sign-off power run's groups
   :header-rows: 1

   * - group
     - r11 (release 1.0)
     - r12 (release 1.0.1)
     - r13a
   * - SRAMs
     - 16.65
     - 16.65
     - 15.12
   * - of which the delay buffers
     - 8.06
     - 8.05
     - 6.53
   * - clock network
     - 6.75
     - 6.86
     - 4.34
   * - flops
     - 5.38
     - 5.38
     - 5.36
   * - other logic and repair buffers
     - 3.96
     - 3.98
     - 3.98
   * - of all, leakage
     - 0.01
     - 0.01
     - 0.01
   * - total
     - 32.74
     - 32.87
     - 28.81

The groups are the sign-off command's own (macro, clock, sequential, combinational), and the delay buffers' share comes from its instance table.
