================================================================
Run r17: release 1.3.1, current density and repeatable views
================================================================

Run r17 is the release run of release 1.3.1, which adds to release 1.3 (run r16) a judgement of current density in the power grid (*sweetpea-ceq design review*, R26) and hand-off views that a rebuild of the same layout writes byte for byte the same (R27).
The function, the RTL, the flow up to the final database, the targets, the outline, the pins, the fill and the ECO readiness are release 1.3's.
The grid passed the new check at its first run, with every ratio far under its limit, so it is unchanged, and the metal-only rehearsal of run r16r stands for this base too (its database is the same).

The run was the flow in a clean checkout of commit 8d48ca4 beside the project's locked limits, with an empty build folder, at 8 threads: ``make gds fill views``, 28 minutes.
The GDS and fill stages now write no time stamps, and the views stage writes each SPEF with a fixed ``*DATE`` line; nothing else of the flow changed, and the final DEF came out equal to run r16's byte for byte, so the database, the clones and every sign-off figure are run r16's.
Its views were committed as 468b5a2, whose only change to them is their first lines, and at that commit ``make signoff SIGNOFF_FLAGS=--record`` found every stage up to date and ran the sign-off and the own checks.
The density configuration, the fill bound, ``make compare-paths``, the density report, ``make own-checks-bad`` and the tables then ran on the same build, and ``signoff run signoff/ceq.toml --release`` last, from a checkout of the records commit.

Verdict
=======

The sign-off command ended **SIGNOFF PASS**: 30 checks pass, and ``frozen``, ``levels``, ``faults`` and ``record`` had nothing to judge (``--record`` renewed ``runs/signoff.csv``, which came out equal to run r16's).
Its 90 figures are run r16's, all but the bench's run time.
Its DRC read the filled GDS with the kit's main deck and its extra rules, 862 rules, and passed in 853 s; its LVS extracted the filled GDS and passed (12 of 12 items).
Every own check passed in the same run, the new current density check among them: scan shift through all eight chains, four-state RTL, delay-buffer reads, latency and stage slack, register loads and classes with the clone report, clocks and utilization, no TopMetal2 on the filled GDS, the fill, current density, and the views.
``make own-checks-bad`` on the same build saw all twenty-two bad inputs fail, the two new ones among them: a current file in which one Metal1 rail resistor of ``VDD`` carries 1 mA (ratio 2.27), and the feed points with the first ``VDD`` point left out (24.037 mA against the rail's 24.195 mA).

``signoff run signoff/ceq.toml --release`` on the same build, from a checkout of commit 0d91235 (``runs/signoff.csv`` of this run, ``signoff/pending`` holding only the density configuration's TopMetal2 row) beside the locked limits, took 558 s and ended **SIGNOFF PASS**: 31 checks pass, ``lock`` and ``record`` (17 of 17 figures) among them; its DRC ran the main deck's 590 rules on the filled GDS, as the command does for a release of over 10,000 cells, and passed in 470 s, and its LVS passed.
With the sign-off command's pass and every own check passing, release 1.3.1 is **signed off**; the kit's density rules pass on the block but for the chip's TopMetal2 rule, which the release configuration leaves out.

Current density
===============

The check (*sweetpea-ceq design plan*, section Current density) read the sign-off run's grid currents, ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, which the ``ir`` check wrote while it solved each rail on the workload's power at the typical corner, 29.035 mW, fed at the chip's TopMetal2 crossings.
Every via resistor of the model matched one array of its rail, each array one resistor (13,911 arrays on ``VDD`` and 14,679 on ``VSS``), and every metal resistor lay on a shape of its rail.
The worst ratio is 0.284 of the limit, on ``VSS`` Metal1 where the rail enters the 0.26 um supply pin of an ``sg13g2_a21oi_2`` next to a via stack; the check judges that resistor at the pin's width, and at the rail's 0.44 um its ratio would be 0.168, the figure of the rail on either side.
The via stacks under the straps reach 0.024 of their limit; over the SRAMs, the arrays from the Metal5 stripes into the SRAMs' Metal4 supply pins reach 0.004, the pins themselves 0.009, the stripes 0.016 and their arrays up to TopMetal1 0.011; the TopMetal1 straps reach 0.006.
Every current could grow 3.5 times before the worst item reached its limit.
The feed points' currents add up to the rail's current, 24.195 mA on each rail; the largest single crossing carries 0.336 mA on ``VDD`` and 0.370 mA on ``VSS``, 3.4% and 3.7% of one TopVia2 cut's limit of 10 mA.

The report (``runs/r17_current_density.txt``, the check's output), with every crossing's current:

.. literalinclude:: r17_current_density.txt

Flow and sign-off timing
========================

The flow's timing session reads func setup at +0.566 ns on the final database where the sign-off command reads +0.855 ns (the fill bound's extraction without the fill, both with a setup uncertainty of 0.3 ns).
``make compare-paths`` timed the sign-off run's worst func path, ``u_time_interpolator.product_i[5]`` to ``h_i_copy1[2]``, in the flow's session and in one set up as the sign-off command's, side by side (``runs/r17_compare_paths.txt``).
Beyond the flow's own setup uncertainty of 0.7 ns, the flow reads the path 0.289 ns slower: its cells by 0.234 ns (8.322 against 8.088 ns, 2.9%), its nets by 0.021 ns, its launch clock 0.022 ns later and its capture clock 0.016 ns earlier, less 0.006 ns of clock reconvergence pessimism.
The flow reads the kit's cell Liberty, revision 0.1.4, where the sign-off command reads the OpenROAD flow scripts' copy of revision 0.1.3.
With that copy in the flow's session (the same target with ``SLOW_STDCELL_LIB`` set to it) the flow reads the path 0.013 ns faster than the sign-off command, with cells 0.032 ns faster and nets 0.018 ns slower, since its extraction scales resistance and capacitance by 1.11 where the sign-off command scales capacitance alone by 1.12.
So the whole difference is the Liberty revision, as run r11's record found on its layout, and the plan's sentence that called it untraced is corrected.
The flow keeps the kit's revision, which is the slower.

.. literalinclude:: r17_compare_paths.txt

Hand-off views and their checksums
==================================

The GDS is written without time stamps (KLayout's ``gds2_write_timestamps`` off, in the GDS and fill stages), and the views stage writes ``*DATE "not recorded"`` into each SPEF; Liberty, LEF, netlist and SDC carried no date before.
A second build of the GDS, fill and views stages from run r17's final database, in a copy of its build folder with those stages' outputs and stamps removed, gave the same SHA-256 for all nine views.
The SHA-256 of the hand-off views (``make view-checksums``):

.. literalinclude:: r17_view_checksums.txt

Density and fill
================

``signoff run signoff/ceq_density.toml --only drc`` on the filled GDS ended SIGNOFF PARTIAL with ``drc`` open on TM2.c alone, the chip's TopMetal2 rule, which stands in ``signoff/pending``; every other density rule passed, at run r16's figures (``runs/r17_density_log.txt``):

.. literalinclude:: r17_density_log.txt

By 800 um window (``make density-windows``):

.. literalinclude:: r17_density_windows.txt

The fill stage's report is run r16's line for line: 253,278 filler shapes.
``make fill-bound`` gave the figures of run r16 (``runs/r17_fill_bound.txt``): every target holds with the fill at its bound, the power nearest, 29.145 mW against 29.2 mW.

.. literalinclude:: r17_fill_bound.txt

Against release 1.3
===================

Every sign-off figure, every own check's figure, the fill, the densities and the fill bound are release 1.3's; the pin table (``runs/r17_pins.rst``), the clone report (``runs/r17_clones.txt``) and the view table equal run r16's but for their first lines.
New are the current density figures above, the views' checksums and the trace of the flow's timing against the sign-off command's.
The GDS, the LEF, the Liberty views, the netlist, the SPEF and the SDC hold the same layout as release 1.3's; the GDS and SPEF files differ from release 1.3's only in the time stamps that they no longer carry, and the LEF and Liberty in their first lines, which name the run.

What was run
============

* The flow, every stage from synthesis to the filled GDS and the hand-off views, at 8 threads, and the GDS, fill and views stages once more from the final database, for the checksums.
* The whole sign-off with ``--record``, beside the locked limits, the density configuration and the release sign-off.
* The project's own checks, ``make own-checks-bad``, ``make fill-bound``, ``make density-windows``, ``make compare-paths`` (twice, the second with the sign-off command's Liberty), the clone report, the control trees, and the pin and view tables.

Not run: the metal-only rehearsal, since the grid and the database did not change (run r16r stands); a second antenna deck stricter than the kit's; timing of the block inside a chip; an extraction that takes the fill as floating metal; and a current density check of signal nets, for which the kit gives no limit.

Seen and left alone
===================

* The check judges the typical corner's currents on the workload's power; the fast corner's higher supply would raise the switching currents by about a tenth and an input every cycle by up to 2.1 times the workload's rate, both inside the headroom of 3.5.
* Where a rail meets a narrower cell pin, the check judges the resistor at the pin (the worst item, 0.284, is such a place); where one resistor of the model stood for two arrays it would count one array's cuts. Both overstate the ratio, and no resistor stood for two arrays in this run.
* The check reads the grid model that the sign-off command built; it does not solve the grid again.
* Release 1.3's weaknesses stand (*Run r16: release 1.3, fill and density*, section Seen and left alone), but for the GDS time stamps, which are gone, and the untraced timing difference, which is traced above.

.. figure:: r16_fill_metal3.png

   Metal3 of run r16's filled GDS, 80 um square round (1700, 200) um: wires in grey, the clock wires in red with the fill 2 um clear of them, filler shapes in blue, the top of an SRAM below; run r17's filled GDS draws the same picture, byte for byte
