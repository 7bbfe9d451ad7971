=============================================
Run r16: release 1.3, fill and density
=============================================

Run r16 is the release run of release 1.3, which adds fill to release 1.2.1 (run r15).
The block's LEF blocks Metal1 to TopMetal1 over the whole die, so the chip's fill cannot enter it, and release 1.2.1 had no fill and no density figure (*sweetpea-ceq design review*, R25).
A fill stage now writes the filled GDS (*sweetpea-ceq design plan*, section Fill); the function, the RTL, the flow up to the GDS, the targets, the outline, the pins and the ECO readiness are release 1.2.1's.
The fill's shapes, spaces and keep-outs were settled by trial r16a on run r15's layout (*Fill trials on run r15's layout*).

The run was the flow in a clean checkout of commit 126591d beside the project's locked limits, with an empty build folder, at 8 threads: ``make gds fill views``, 1,674 s by the stages' runtime report and 28 minutes in all.
Every stage up to the GDS had the inputs of run r15, and the final DEF came out equal to run r15's byte for byte, so the database, the clones and every sign-off figure are run r15's.
Its views were committed as a9b0435, whose only change is the views' first lines, and at that commit ``make signoff SIGNOFF_FLAGS=--record`` found every stage up to date and ran the sign-off and the own checks.
The density configuration, the fill bound, the density report and ``make own-checks-bad`` then ran on the same build, and ``signoff run signoff/ceq.toml --release`` last, from a checkout of the records commit.

Verdict
=======

The sign-off command ended **SIGNOFF PASS**: 30 checks pass, and ``frozen``, ``levels``, ``faults`` and ``record`` had nothing to judge (``--record`` renewed ``runs/signoff.csv``, which came out equal to run r15's).
Its 90 figures are run r15's, all but the bench's run time.
Its DRC read the filled GDS (``build/ceq/6_fill.gds``) with the kit's main deck and its extra rules, 862 rules, and passed in 753 s; the rule categories that hold markers in the deck's reports, M2.b (1,937) and NW.b1 (388), are the same in run r15's reports, and the command counts none of them, so the fill added no marker.
Its LVS extracted the filled GDS and passed (12 of 12 items).
Every own check passed in the same run: scan shift through all eight chains, four-state RTL, delay-buffer reads, latency and stage slack, register loads and classes with the clone report, clocks and utilization, no TopMetal2 on the filled GDS, the new fill check, and the views.
``make own-checks-bad`` on the same build saw all twenty bad inputs fail, the three new ones among them: a filler shape on a clock wire of Metal3, an Activ filler shape inside a row cell, and the bound's figures with a func setup 0.1 ns worse.

``signoff run signoff/ceq.toml --release`` on the same build, from a checkout of commit d1234c7 (``runs/signoff.csv`` of this run, ``signoff/pending`` holding only the density configuration's TopMetal2 row) beside the locked limits, took 577 s and ended **SIGNOFF PASS**: 31 checks pass, ``lock`` and ``record`` (17 of 17 figures) among them; its DRC ran the main deck's 590 rules on the filled GDS, as the command does for a release of over 10,000 cells, and passed in 463 s, and its LVS passed.
With the sign-off command's pass and every own check passing, release 1.3 is **signed off**; the kit's density rules pass on the block but for the chip's TopMetal2 rule, which the release configuration leaves out.

Density
=======

``signoff run signoff/ceq_density.toml --only drc`` on the filled GDS ran the kit's density rules with the main deck and its extra rules, and ended SIGNOFF PARTIAL with ``drc`` open on one item: rule TM2.c, the global TopMetal2 minimum of 25%, at 0.00%, the chip's rule, which stands in ``signoff/pending`` with that reason.
Every other density rule passed: the global rules of Activ, GatPoly, Metal1 to Metal5 and TopMetal1 and the 800 um window rules of Activ and Metal1 to Metal5, and no fill rule of the main deck and the extra rules marked anything.
The global densities, from the command's own density log (``runs/r16_density_log.txt``):

.. literalinclude:: r16_density_log.txt

By 800 um window (``make density-windows``, a report for the chip's sums):

.. literalinclude:: r16_density_windows.txt

The fill itself (``runs/r16_fill.txt``, the fill stage's report): 253,278 filler shapes, after 263 were dropped for standing closer than the kit's least space to another.

.. literalinclude:: r16_fill.txt

Timing and power with the fill
==============================

Both extractions, the flow's and the sign-off command's, read the database, which holds no filler shapes: the sign-off command's extraction read ``layout/final.odb``, a copy of ``build/ceq/6_final.odb``, and extracted 36,266 nets, the same count as in run r15, whose GDS had no fill.
The sign-off parasitics therefore leave the fill out, and ``make fill-bound`` bounded its effect: every metal filler shape as a grounded wire in the flow's extraction (233,554 shapes added), the same extraction without them, timing of each corner and mode and power on the sign-off run's workload activity in sessions of their own, and the clock and latency checks on both extractions.
The total wire capacitance of the signal nets at the typical corner rose by 16.0 pF, from 386.2 pF (4.1%).
Each target is judged on the sign-off figure plus the fill's effect (``runs/r16_fill_bound.txt``):

.. literalinclude:: r16_fill_bound.txt

The 125 drivers without parasitics in both extractions are the 15 AXI inputs that reach no gate, the idle tie cells of the ``ID`` straps and the spare cells' open outputs (``report_parasitic_annotation -report_unannotated``).
The clock and latency checks on the fill's extraction (and without it, in the same extraction): ``clk_core`` insertion delay 2.215 to 2.417 ns (2.206 to 2.407), skew 0.202 ns (0.202), ``clk_axi`` mean 0.029 ns before ``clk_core``'s (0.025), SRAM leads 0.368 to 0.473 ns (0.363 to 0.480), delay-buffer read in 8 cycles, stage 3 at 0.550 ns (0.566).
Taken on the sign-off figures, the fill's bound leaves: setup +0.839 ns (func) and +0.167 ns (shift), hold +0.175, +0.105 and +0.064 ns at the slow, typical and fast corners, ``clk_core`` skew 0.198 ns and insertion delay 2.214 to 2.413 ns, SRAM leads 0.363 to 0.471 ns, ``clk_axi`` 0.027 ns before ``clk_core``, clock-pin slew 114.6 ps, stage 3 at 0.537 ns, power 29.145 mW.
Every target holds at the bound; the power's is the nearest, 0.055 mW under its 29.2 mW.

Against release 1.2.1
=====================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1 (r15)
     - release 1.3 (r16), sign-off
     - release 1.3, with the fill at its bound
   * - setup, func and shift, slow corner
     - +0.855, +0.188
     - +0.855, +0.188
     - +0.839, +0.167
   * - hold, slow, typical and fast corners
     - +0.167, +0.102, +0.062
     - the same
     - +0.175, +0.105, +0.064
   * - ``clk_core`` skew, insertion delay
     - 0.198, 2.205 to 2.403
     - the same
     - 0.198, 2.214 to 2.413
   * - SRAM leads
     - 0.358 to 0.478
     - the same
     - 0.363 to 0.471
   * - stage slack, delay-buffer read
     - 0.553 (stage 3)
     - the same
     - 0.537
   * - power, mW
     - 29.03
     - 29.03
     - 29.145
   * - Activ, GatPoly, Metal1 to Metal5, TopMetal1 over the die, %
     - 30.09, 21.23, 26.57 / 18.81 / 22.12 / 21.62 / 13.59, 5.82
     - 37.77, 21.23, 36.89 / 35.55 / 36.70 / 36.97 / 36.33, 28.57
     -
   * - kit's density rules
     - not run (the global rules of Activ, Metal1 to Metal5 and TopMetal1 and 3 to 15 windows of each metal layer fail, trial r16a)
     - every rule but the chip's TM2.c passes
     -
   * - GDS
     - 42.9 MB, no fill
     - 59.2 MB with 253,278 filler shapes
     -

Die, pins (``runs/r16_pins.rst`` equals ``runs/r15_pins.rst`` but for its first line), cells, utilization, spares, clones (``runs/r16_clones.txt``), IR drop and the hand-off views' slack table are release 1.2.1's.

What was run
============

* The flow, every stage from synthesis to the filled GDS and the hand-off views, at 8 threads.
* The whole sign-off with ``--record``, beside the locked limits, the density configuration and the release sign-off.
* The project's own checks, ``make own-checks-bad``, ``make fill-bound``, ``make density-windows``, the clone report and the pin and view tables.
* The metal-only rehearsal on the filled release (run r16r, *Runs r14r1, r14r and r15r: ECO rehearsal on the 1.2 and 1.2.1 bases*, section r16r).

Not run: a second antenna deck stricter than the kit's, timing of the block inside a chip, and an extraction that takes the fill as floating metal (OpenROAD's extractor has none), so the bound takes it as ground.

Seen and left alone
===================

* The fill's bound comes from the flow's extraction (the kit's rules with both resistance and capacitance scaled by 1.11 at the slow corner), while the sign-off command's scales only capacitance, by 1.12, and sets its own via resistances; each target is judged on the sign-off figure plus the effect that the flow's extraction gives, not on a sign-off extraction with the fill.
* The bound takes the fill as ground; the floating fill adds less, by an amount that no extraction here measures.
* The power is the target nearest its limit at the bound: 29.145 mW against 29.2 mW. Metal1 and Metal2 keep their fill 0.5 um from their wires to reach the kit's 35%, and Metal2 stands at 35.55% of the die, the density nearest its limit.
* Activ filler goes only outside the cells, 12.5% of the die; Activ stands at 37.77% over the die and 35.88% in its least window, so a later floorplan with less room outside the cells would need the rows' filler cells, which carry their own Activ, to make up for it.
* The fill check holds the filler shapes to the keep-out wires that the fill stage wrote; it does not find the clock, critical and read-path nets again by itself (the fill stage's log counts them: 1,074, 604 and 7,158).
* The streamed GDS carries the writing time in its header, so two runs' GDS files differ in those bytes even where the layout is the same.
* ``make density-windows`` takes about 10 minutes, since the SRAMs' arrays are flattened window by window.
* The three control registers over 24 loads, the estimate builder's cloned sign bits, R22's congestion-report names, the ECO's SRAM lead correction and the locked ``cells = 60000`` stand as in release 1.2.1 (*Run r15: release 1.2.1, the load limit over every datapath*).

.. figure:: r16_routed.png

   Routed layout of run r16 (the layout of run r15), each history bank and its read path in a colour of its own, the spare clusters and ``ID`` straps in black

.. figure:: r16_fill_metal3.png

   Metal3 of run r16's filled GDS, 80 um square round (1700, 200) um: wires in grey, the clock wires in red with the fill 2 um clear of them, filler shapes in blue, the top of an SRAM below

