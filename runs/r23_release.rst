===================================================================================
Run r23: release 1.6.2, the AXI slave's fix routed around the frozen layout's wires
===================================================================================

Run r23 is the release run of release 1.6.2.
Its function and its change are release 1.6.1's: the AXI slave takes an access only at an edge where its ready and the master's valids are both high, ``ID`` reads version 3 (*sweetpea-ceq design review*, R40), and the metal-only change ``eco/axi_handshake`` makes the fix on 14 spare gates and the tie cells of ``ID`` bit 8 of release 1.5's layout.
What changed is how the change is routed.
In release 1.6.1 (run r22) the ECO stage ran the detailed router over the whole database, which rewrote the wires of 478 nets, 352 of them clock nets far from the change, and left setup in mode ``func`` 3 ps short of release 1.5's in every reading.
Release 1.6.2 routes the change's nets alone, with every other net's wires held as they stand in the frozen layout.
The three-tap build takes the change's RTL patch too (section Three-tap build).

The change's routing
====================

The router of run r22 read the clock nets' wires back from the final database as breaking their non-default rule's wider spacing beside Metal1 pins and rails (1,642 violations at its first pass, 1,147 of them Metal1 spacing), though the kit's deck passes them, and it ripped up and rerouted those nets and their neighbours wherever they were.
The ECO stage now routes in a session of its own (``flow/eco_route.tcl``), read from a DEF of the changed database in which every routed net but the changed ones is special wiring (``flow/eco_hold_nets.py``).
The router neither rips up nor reroutes special wiring.
Special wiring carries no non-default rule, so each clock wire is drawn 0.21 um wider on each side, its rule's spacing less the layer's, and the new wires keep twice the least spacing from it.
The routed nets' wires are then copied from that session's DEF into the changed database (``flow/eco_metal.tcl``), so every other net keeps its wires exactly.

Where a held wire leaves a changed net's pin no way in, no pass of the router can mend the violation, so the stage routes in rounds (``ECO_ROUTE_ROUNDS``, 12 passes each).
After a round with violations against held nets, the next round frees each such signal net and routes it with the changed ones, and draws each such clock net at its true width on the violation's layer.
A clock net that still blocks a pin on the same layer stops the stage.
Four trials on the hand-off's base came before the run, each in the working checkout:

.. list-table:: Trials of the change's routing on release 1.5's final database
   :header-rows: 1

   * - trial
     - held clock wires
     - result
   * - r23a
     - true width, no rounds
     - 4 violations left after 60 passes (``net25567`` over the output pin of the spare inverter of ``bvalid``, and ``_20923_`` and ``_20927_`` beside ``bresp[1]``'s net at cell ``_51667_``); stopped by hand, each pass then took 4 minutes
   * - r23b
     - true width, with rounds
     - no violation in round 2 with those three nets freed; ``make clock-spacing`` found 122.0, 105.6, 308.0 and 134.9 um of clock wire on Metal2 to Metal5 closer than the rule to another net, against 104.7, 0, 0 and 0 um in the frozen layout, all beside the new wires
   * - r23c
     - wider by the rule, with rounds
     - stopped: ``clknet_leaf_48_clk_core_regs``, a leaf net over the register file's spares on Metal2, blocked their pins; the first version of the rounds stopped on any clock net
   * - r23d
     - wider by the rule, and at true width on every layer where a clock wire blocks a pin
     - no violation in round 2; 1.2 um of that leaf net's Metal3 wire beside a new wire at the least spacing
   * - r23
     - wider by the rule, and at true width on the blocking layer alone
     - no violation in round 2, with the three nets freed and that leaf net at true width on Metal2

In run r23 the change connects 34 nets, 14 of them new, and the three freed nets were routed with them (``runs/r23_eco_metal.txt``):

.. literalinclude:: r23_eco_metal.txt
   :lines: 56-61

A comparison of the base's and the hand-off's DEF, segment for segment, found the wiring of 23 base nets changed, the 20 that the change connects and the three freed ones, and every other net's equal; with the 14 new nets that is the 37 rerouted nets of the sign-off's ``frozen`` check (run r22: 612).
The stage's own count, which compares each wire's length and shape count, lists 36, since ``_20927_`` was routed again to the same length and count.
``make clock-spacing`` finds 107.6 um of the 26,469 um of Metal2 clock wire closer than the rule to another net (0.41%), 2.9 um more than the frozen layout's 104.7 um, all of it on ``clknet_leaf_48_clk_core_regs`` beside the spares, and none on Metal3 to Metal5 (``runs/r23_clock_spacing.txt``).
The flow's worst slack did not move: setup -0.011 ns at the slow corner (the flow SDC's reset bound) and hold +0.220 and +0.079 ns at the slow and fast corners.
The stage took 325 s, against 950 s in run r22.

The build
=========

The build is the one that ``make signoff`` makes: the frozen design's flow to GDS and views in ``build/ceq``, then ``make eco-synth eco-views`` for the change.
The base's flow files are release 1.5's, so its stages up to the GDS are release 1.5's, and its final database is run r19's and run r22's.
``make signoff SIGNOFF_FLAGS=--record`` ran as one command from a clean checkout of commit 7792657 with an empty build folder (section Clean sign-off run).
The fill bound, the density configuration, the reports and the figures below come from a build in the working checkout at the same commit, whose base stages were those of run r22's build and whose ECO stages and views equal the clean run's; the crosstalk table and the own checks ran in both.

Verdict
=======

``signoff run signoff/ceq_eco.toml`` on the hand-off ended **SIGNOFF PASS** in 2,010 s with 32 checks, ``frozen`` among them (no cell added, removed, resized or moved, 37 nets rerouted), and ``levels`` and ``faults`` had nothing to judge.
Its DRC read the hand-off's filled GDS with the kit's main deck and its extra rules and passed; its LVS passed (12 of 12 items), and ``electrical`` 19 of 19.
Setup slack is +1.502 ns in mode ``func`` and +0.094 ns in mode ``shift`` at the slow corner, hold +0.250, +0.155 and +0.092 ns at the slow, typical and fast corners, and the power 28.757 mW, each release 1.5's figure.
The crosstalk table fails as in release 1.5, with release 1.5's figures (section Crosstalk), and the fill bound fails on setup in mode ``shift`` alone, at release 1.5's figure.
The density configuration on the hand-off's filled GDS fails on M2Fil.h and TM2.c (section Fill and density).
So the block is **not signed off**; every miss stands in ``signoff/pending``.

Crosstalk
=========

.. literalinclude:: r23_si_bound.txt
   :lines: 6-

Every setup figure of the table equals release 1.5's (``runs/r19_si_bound.txt``): in mode ``func`` +1.502 ns at sign-off, +0.314 ns judged and -0.013 ns in the flow's reading under the bound with the fill, and in mode ``shift`` -0.401 and -0.486 ns.
Against release 1.6.1's, ``func`` is 3 ps better in each reading and ``shift`` 2 ps and 1 ps worse, since the clock nets of both paths' trees are again the frozen layout's.
Every hold target holds, at 1 to 2 ps under release 1.5's figures under the bound (the slow corner +0.080 ns judged against +0.081, the typical corner +0.054 against +0.056); the paths that set them were not traced.
The ``shift`` path is the reset tree from ``rst_core_n`` through the synchronizers' bypass under the reset pins' 5 ns bound, and four attempts have missed it, as the release record of release 1.6.1 gives.

Fill bound and power
====================

.. literalinclude:: r23_fill_bound.txt
   :lines: 4-

With every metal filler shape as grounded metal, setup in mode ``shift`` is +0.039 ns against +0.1 ns, release 1.5's figure, and the power 28.909 mW against 29.2 mW; every other target is met.
During a clean memory test of the main bench the block draws 42.41 mW (``make test-power``), as in release 1.6.1; the IR drop and current density that it implies are scaled from the functional run, not analysed:

.. literalinclude:: r23_test_power.txt

Fill and density
================

The density configuration on the hand-off's filled GDS (``make eco-density``) passes every rule but M2Fil.h and TM2.c, both listed in ``signoff/pending`` (``open: drc``, the verdict PARTIAL since ``--only drc`` leaves the other checks out).
Metal2's least 800 um window, lower left at (800, 400) um, has 24.35% (``make density-windows``), against 24.39% in release 1.6.1, whose rerouted nets had added Metal2 there:

.. literalinclude:: r23_density_windows.txt

Own checks
==========

``make own-checks`` on the hand-off: ten of eleven pass, ``scan_shift``, ``fourstate``, ``reads``, ``latency``, ``loads``, ``clocks``, ``topmetal2``, ``fill``, ``current`` and ``views``; the crosstalk table fails on setup (section Crosstalk).
``make own-checks-bad`` on the hand-off saw every bad input fail, each on the item that it spoils.
The clock check found all 519 nets above the leaves and all 684 leaf nets on the clock rule, a ``clk_core`` skew of 0.192 ns with insertion delays of 2.099 to 2.291 ns (mean 2.194 ns), the ``clk_axi`` mean 0.025 ns before ``clk_core``'s, and SRAM leads of 0.399 to 0.472 ns.
The latency check found the worst of the seven stages from the macro reads to ``out_data`` at +1.203 ns (stage 4), and the current density check a worst ratio of 0.161 (``VSS`` Metal1, ``runs/r23_current_density.txt``).
The load check found every one of the 3,065 datapath registers at 24 loads or fewer, with 86 clones of 81 sources (``runs/r23_clones.txt``); four control registers drive buffer trees over 24 loads, each with setup and hold to spare (``runs/r23_control_trees.txt``).

Three-tap build
===============

A build with another ``TAPS`` value took the frozen AXI slave and register file, so the three-tap block had release 1.5's slave and read ``ID`` 0xCE01_0203.
It now takes the patch of ``eco/axi_handshake`` on copies of its own, and ``make taps-check TAPS=3`` runs the patched bench's registers run and its two ``reset_axi`` runs on the three-tap build's file list, with cases that the model writes for three taps (*sweetpea-ceq verification*, section Three-tap build).
On the file list before the mend, each ``reset_axi`` run failed nine times:

.. code-block:: text

   BENCH FAIL: 6485.0 ns, cycle 632: ID read before an AXI reset returned ce010203, response 0
   BENCH FAIL: 176585.0 ns, cycle 17642: IRQ_ENABLE reads 00000001, was 00000000, after the AXI reset withdrew a write while the lines carried 00000001 for it
   1 passed, 2 failed

With the patched copies all three runs pass (``3 passed, 0 failed``) in about 90 s, and ``make ci`` runs the check.
``make TAPS=3 synth`` reads the copies, and its netlist ties the ``ID`` straps to 0x0303.

Hand-off views and their checksums
==================================

.. literalinclude:: r23_view_checksums.txt

Clean sign-off run
==================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command in a clean checkout of commit 7792657 with an empty build folder, at 8 threads, beside the runs above, and took 16,261 s (4 hours 31 minutes; detailed route 2,837 s).
It built the frozen design's layout to its views and ran ``signoff run signoff/ceq.toml`` on it beside the change's build: **SIGNOFF PASS**, 29 checks.
The change's stages came out with the stamps of the working build, and its twelve views have the checksums above.
``signoff run signoff/ceq_eco.toml`` on the hand-off ended **SIGNOFF PASS** with 31 checks (``record`` wrote ``runs/signoff.csv`` instead of comparing it).
``make si-bound`` gave the table of section Crosstalk, figure for figure, and failed on its two setup rows, and ``make own-checks`` passed ten of eleven, failing on ``si``, so the target ended with an error, as it must while those targets are missed.

What was not run
================

The stricter antenna deck and an ATPG run were not made, as in release 1.5.
``signoff run signoff/ceq_eco.toml --release`` was not run.
``make test-cells`` was not run; the RTL is run r22's, and ``make ci`` runs it.
The metal-only rehearsal ``eco/rehearsal`` was not run; it runs at commit 82ceb01.
