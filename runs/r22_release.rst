=====================================================================
Run r22: release 1.6.1, the AXI slave's fix as a metal-only change
=====================================================================

Run r22 is the release run of release 1.6.1.
Its function is release 1.6's: the AXI slave takes an access only at an edge where its ready and the master's valids are both high, and ``ID`` reads version 3 (*sweetpea-ceq design review*, R40).
Its layout is release 1.5's (run r19), built again from the frozen RTL of ``rtl/``, with the fix made on it as the metal-only change ``eco/axi_handshake`` on spare and tie cells.
Run r20 had laid the fix out as a new layout, whose clock tree came out longer: it drew 29.31 mW with the fill at its bound against the target of 29.2 mW, and its crosstalk figures were worse than release 1.5's.

The build
=========

The frozen design was built in a clean checkout of commit 82ceb01 (release 1.5) beside the project's locked limits, with an empty build folder, at 8 threads: ``make gds fill views``, 2 hours 35 minutes (detailed route 2,110 s and the ECO's three rounds 5,626 s).
Its twelve views, the GDS, the netlist, the SPEFs and the SDCs among them, have the SHA-256 of ``runs/r19_view_checksums.txt``, so the base is release 1.5's layout, byte for byte.

The checkout then moved to the commits of release 1.6.1, whose flow files up to the final database are 82ceb01's, so every stage of the base stood, and ``make eco-synth eco-views`` synthesized the patched RTL (30,007 cells, as release 1.6) and made the change on the base's final database.
Three builds of the change came before the one handed off:

#. The first stopped in the ECO stage's own check that every changed net has one driver, which did not count an input port as one (``s_axi_awvalid``, read at the port); the check was mended (commit 0ba569a).
#. The second routed with no violation and ended its sign-off **SIGNOFF FAIL** with 30 checks passing, ``rtl``, ``equiv``, ``gatesim``, DRC and LVS among them, and ``electrical`` failing: ``request``'s flop drove nine pins against the limit of eight, and ``s_axi_awvalid`` and ``s_axi_wvalid`` met logic with no buffer between.
   The change now reads the valids behind the cells that their ports drive in the frozen netlist (two input buffers and a hold delay), so each port still meets one cell, and ``request`` and ``arready`` through the frozen netlist's inverters of them.
#. The third took one more spare inverter for ``request`` and stopped in the ECO stage on a new antenna violation, 207 against 200 on Metal4, on ``bresp[1]``'s frozen next-state net, drawn 458 um to an inverter in the pass-control cluster.
   The change was written again so that the withdrawn read term takes the a21oi with the withdrawn write (commit 59ddc35): 14 spares, all in the register file's cluster but the three of ``bresp[1]``.

The fourth build, from commit 59ddc35 with its views committed as b738d7d, is the hand-off.
In the same checkout, ``make signoff``'s parts ran as their own commands: ``signoff run signoff/ceq.toml --record`` on the base beside the ECO builds, since it does not depend on them, then ``signoff run signoff/ceq_eco.toml --record`` on the hand-off, ``make si-bound`` and ``make own-checks``; then ``make fill-bound``, ``make eco-density``, ``make density-windows``, ``make test-power``, ``make own-checks-bad`` and the reports.
``signoff run signoff/ceq_eco.toml --release`` ran last, from the same checkout moved to the records commit 59a4092 (section Verdict).

The change
==========

``change.tcl`` moves ``ID`` bit 8 from its tie-low to its tie-high cell, so the version reads 3, and builds the withdrawn write and read on spare gates.
A write readied by ``awready`` is withdrawn when ``awvalid`` or ``wvalid`` is low at the edge, with ``arready`` low; a read readied by ``arready`` is withdrawn when ``arvalid`` is low.
Where the frozen logic would then raise ``request``, ``bvalid`` or ``bresp[1]``, each register's next state is its frozen next state ANDed with the negation of the withdrawal term and its own output, which is exact for every state of the registers.
The ECO stage took the nearest free spare of each cell (``runs/r22_eco_metal.txt``):

.. literalinclude:: r22_eco_metal.txt
   :lines: 4-18

The description changed 34 nets; the router rewrote the wires of 478 nets, 352 of them clock nets, some far from the change, whose wires, read back from the database, break their non-default rule's spacing beside Metal1 pins (as in the rehearsals), and ended with no violation and no new antenna violation.
No cell was added, removed, resized or moved.
In the flow's timing the worst setup slack at the slow corner went from -0.011 to -0.010 ns (the flow SDC's reset bound) and the worst hold from +0.220 to +0.218 ns (+0.079 to +0.078 ns at the fast corner); every changed net keeps 3.4 ns of setup slack or more, and its hold slack did not fall.
Of the 117 spare cells, 103 are left, among them every spare flop.

.. image:: r22_routed_test.png

Verdict
=======

``signoff run signoff/ceq_eco.toml --record`` on the hand-off ended **SIGNOFF PASS** in 2,059 s: 31 checks pass, and ``levels``, ``faults`` and ``record`` had nothing to judge (``--record`` renewed the ``ceq_eco`` rows of ``runs/signoff.csv``).
Its DRC read the hand-off's filled GDS with the kit's main deck and its extra rules and passed; its LVS passed (12 of 12 items); ``frozen`` passed with no cell added, removed, resized or moved and 612 nets rerouted in its own count; ``electrical`` passed (19 of 19).
``signoff run signoff/ceq.toml --record`` on the frozen design's layout ended **SIGNOFF PASS** in 1,852 s with 29 checks, its figures release 1.5's (setup +0.094 ns in ``shift``, power 28.757 mW).
Of the project's own checks on the hand-off, ten of eleven pass, and the crosstalk table fails (section Crosstalk).
The fill bound fails on setup in mode ``shift`` alone, and meets the power (section Fill bound and power).
The density configuration on the hand-off's filled GDS (``make eco-density``) failed on M2Fil.h and TM2.c, both listed in ``signoff/pending`` (``open: drc``, the verdict PARTIAL since ``--only drc`` leaves the other checks out).
``signoff run signoff/ceq_eco.toml --release`` on the same build, from the checkout moved to commit 59a4092 (the records of this run, ``signoff/pending`` with its four rows), ended **SIGNOFF PASS** with 32 checks in 1,224 s, ``lock`` and ``record`` (19 of 19 figures) among them; its DRC ran the kit's main deck on the filled GDS, without the extra rules, as the command does for a release of over 10,000 cells, and passed.
The release sign-off does not run the project's own checks or the density configuration, so its pass does not sign the block off.
So the block is **not signed off**; every miss stands in ``signoff/pending``.

The AXI slave's fix
===================

The sign-off of ``signoff/ceq_eco.toml`` ran the patched bench on the patched RTL and on both netlists of the hand-off: its two ``reset_axi`` runs withdraw a read and writes by the AXI reset before their handshake and find no register changed (``bench`` 16 of 16, ``gatesim`` 24 of 24).
``rtl`` compared the changed layout's netlist with the patched RTL and ``equiv`` with its synthesis, and ``frozen`` held the base layers, ports, pins, pin order, outline and clock tree to the base's final database.
The bench's coverage on the patched RTL is all 986 lines and 390 of 391 branches, and the mutants 29 of 30 and 16 of 20 control mutants, with five survivors.

Crosstalk
=========

``make si-bound`` judged the bound as sign-off figure plus the effect of the bound with the fill as grounded metal, and the flow's own figure under the bound with the fill must meet the target too:

.. literalinclude:: r22_si_bound.txt
   :lines: 6-

Against release 1.5's layout without the change (run r19), setup in mode ``shift`` is 2 ps better judged (-0.399 against -0.401 ns) and 1 ps in the flow's reading (-0.485 against -0.486 ns), and every hold figure still holds, the slow corner's 6 ps lower (+0.045 against +0.051 ns in the flow's reading with the fill).
Setup in mode ``func`` is 3 ps worse in every reading: +1.499 against +1.502 ns at sign-off, +0.311 against +0.314 ns judged and -0.016 against -0.013 ns in the flow's reading.
Its worst path under the bound runs from ``u_time_interpolator.product_i[1]`` to ``h_i_copy2[0]``; none of its data nets changed, but 14 clock nets of its launch and capture trees, ``clknet_0_clk_core`` and the time interpolator's pass clocks among them, are among the nets whose wires the change's router rewrote.
Holding those wires would need the ECO stage to route the changed nets without rewriting clock nets; that was not tried.

The ``shift`` path is the reset tree from ``rst_core_n`` through the synchronizers' bypass under the reset pins' 5 ns bound, as in releases 1.5 and 1.6.
Four attempts have missed it: the ECO's repair under the bound (runs r19 and r20), a 0.5 ns tighter reset bound before routing (runs r19b and r19c) and the tree's trunks on the clock layers (run r21); the hand-off's figures are the best of them.

Fill bound and power
====================

.. literalinclude:: r22_fill_bound.txt
   :lines: 4-

The power on the workload run is 28.76 mW at the typical corner (SRAMs 15.12 mW, clock network 4.07 mW, flops 5.41 mW, other logic 4.15 mW, leakage 0.01 mW) and 28.91 mW with the fill at its bound, under the target of 29.2 mW, as in release 1.5; run r20's new layout had drawn 29.16 and 29.31 mW, 4.43 mW of it in its clock network.
Setup in mode ``shift`` with the fill at its bound is +0.043 ns against +0.1 ns (release 1.5: +0.039 ns); run r20 had reached +0.070 ns on a layout that missed the power.
During a clean memory test of the main bench the block draws 42.41 mW (``make test-power``); the IR drop and current density that it implies are scaled from the functional run, not analysed:

.. literalinclude:: r22_test_power.txt

Fill and density
================

The density configuration on the hand-off's filled GDS passes every rule but two: M2Fil.h, Metal2 at 25% in every 800 um window, fails at the window centred at (1200, 800) um, and TM2.c, the chip's TopMetal2 rule, as before.
Metal2 is 35.40% of the die, and its least window, lower left at (800, 400) um, has 24.39% (``make density-windows``):

.. literalinclude:: r22_density_windows.txt

Four fills have missed the rule, three in run r19 and trial r20f on run r20's layout (24.25%); the hand-off's 24.39% is the best of them, and M2Fil.h stands in ``signoff/pending``.

Own checks
==========

``make own-checks`` on the hand-off: ten of eleven pass, ``scan_shift``, ``fourstate``, ``reads``, ``latency``, ``loads``, ``clocks``, ``topmetal2``, ``fill``, ``current`` and ``views``; the crosstalk table fails on setup (section Crosstalk).
``make own-checks-bad`` on the hand-off saw all twenty-six bad inputs fail, each on the item that it spoils.
The clock check found all 519 nets above the leaves and all 684 leaf nets on the clock rule, a ``clk_core`` skew of 0.194 ns with insertion delays of 2.099 to 2.293 ns (mean 2.194 ns), the ``clk_axi`` mean 0.026 ns before ``clk_core``'s, and SRAM leads of 0.406 to 0.472 ns.
The latency check found the worst of the seven stages from the macro reads to ``out_data`` at +1.204 ns (stage 4), and the current density check a worst ratio of 0.161 (``VSS`` Metal1).
Four control registers drive buffer trees over 24 loads, each with setup and hold to spare (``make control-trees``):

.. literalinclude:: r22_control_trees.txt

The load check found every one of the 3,065 datapath registers at 24 loads or fewer, the memory test's among them, with 86 clones of 81 sources (``runs/r22_clones.txt``).
``make clock-spacing`` found 68.6 um of the 26,442 um of Metal2 clock wire closer than the rule to another net (0.26%), and none on Metal3 to Metal5 (``runs/r22_clock_spacing.txt``).

Hand-off views and their checksums
==================================

.. literalinclude:: r22_view_checksums.txt

What was not run
================

The stricter antenna deck and an ATPG run were not made, as in release 1.5.
``make signoff`` was not run as one command on this build: its parts ran as their own commands, as above.
The metal-only rehearsal ``eco/rehearsal`` was not run; it runs at commit 82ceb01.
