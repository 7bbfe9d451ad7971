==================================
Fill trials on run r15's layout
==================================

Trial r16a filled the final GDS of run r15 (release 1.2.1) in a working build, to settle the fill's shapes, spaces and keep-outs before the release run.
The flow up to the GDS was r15's, unchanged, so the release run r16 rebuilt the same database and the trial's figures apply to it (*Run r16: release 1.3, fill and density*).
Each trial was judged on three things:

* density: the kit's density deck (``density.drc``, the deck that the sign-off command runs as ``decks.density``) run directly on the filled GDS for speed, and the sign-off command itself on the trial that decided;
* the fill's effect at its bound: ``make fill-bound`` (the fill as grounded metal, the flow's extraction; *sweetpea-ceq design plan*, section Fill, subsection Parasitics), judged on run r15's sign-off figures plus the effect;
* DRC and LVS on the filled GDS, by the sign-off command.

Before the trials
=================

Run r15's GDS, without fill, by the kit's density deck: Activ 30.09%, GatPoly 21.23%, Metal1 26.57%, Metal2 18.81%, Metal3 22.12%, Metal4 21.62%, Metal5 13.59%, TopMetal1 5.82%, TopMetal2 0% of the die; global rules AFil.g, M1.j to M5.j, TM1.c and TM2.c fail, and 3 to 15 windows of each metal layer fall under 25%.
The SRAMs draw 38 to 48% on Metal1 to Metal4 inside their outlines (read from the kit's SRAM layouts), so the low figures are the logic's: its Metal2 is about 8%.

Shapes and where they may go
============================

* Metal fill placed on one grid from the die's corner, so that a metal-only ECO would move only the shapes near its wires, reached 13.2% of the die on Metal2 against 17.5% with an origin chosen for each polygon of the free area; cutting the free area into 40 um tiles first reached 5.6% on Metal1 against 11.3%.
  Both were dropped: the release fills each polygon with its own origin, and the ECO rehearsal counts what its fill changed.
* Activ can go only outside the cells (the sign-off command allows no device layer over a cell): 12.49% of the die lies outside every cell's outline, and 4.8 um squares there add 7.68%, which brings Activ to 37.77%.
* The first keep-out of read paths traced from the history banks as well as the delay buffer reached 19,819 nets, most of the datapath (868 mm of wire); the delay buffer's alone reaches 7,158 (311 mm).
* With no keep-out at all, Metal2 took 19.1% of fill; keep-outs of 1.5 um round the read paths on their own layer and 0.5 um on the layers above and below left 14.9% and Metal2 at 33.7%, under 35%.
  The read paths' keep-out stays on their own layer only, at 1 um.

Trials
======

.. list-table:: Fill trials on run r15's database. Effect: the flow's figure with the grounded fill less without it; bound: run r15's sign-off figure plus the effect.
   :header-rows: 1
   :widths: 6 40 10 10 10 10 14

   * - trial
     - fill
     - func setup effect (bound, at least +0.8)
     - shift setup effect (bound, at least +0.1)
     - stage 3 slack (at least 0.5)
     - power effect (bound, at most 29.2 mW)
     - density, DRC
   * - 1
     - Metal1 to Metal5 0.5 um from drawn shapes, 0.6 um apart, Metal5 squares 2 um apart; clock trees 2 um on their layer and 0.5 um above and below, read paths 1 um on their layer
     - -0.145 (+0.710, fails)
     - -0.102 (+0.086, fails)
     - 0.421 (fails)
     - +0.182 (29.217, fails)
     - every rule but TM2.c passes; 45 filler-to-filler space markers (M2Fil.b to M5Fil.b, 0.42 um) and 210 (TM1Fil.b, 3 um), where two fill polygons meet at a corner; LVS clean
   * - 2
     - trial 1, and the critical nets (setup slack within 0.5 ns of the mode's worst, func and shift, 604 nets) with the clock trees' halos
     - -0.024 (+0.831)
     - -0.024 (+0.164)
     - 0.542
     - +0.163 (29.198)
     - not run
   * - 3
     - trial 2, Metal3 to Metal5 1.0 um from drawn shapes, Metal4 squares 1.2 um apart; filler shapes closer than the kit's least to another dropped
     - -0.020 (+0.835)
     - -0.021 (+0.167)
     - 0.546
     - +0.135 (29.170)
     - not run
   * - 4
     - trial 3, Metal5 1.5 um from drawn shapes and its squares 3 um apart, TopMetal1 shapes 5 um apart
     - -0.017 (+0.838)
     - -0.021 (+0.167)
     - 0.549
     - +0.121 (29.156)
     - not run
   * - 5, kept
     - trial 4, Metal3 1.2 um and Metal4 1.5 um from drawn shapes
     - -0.016 (+0.839)
     - -0.021 (+0.167)
     - 0.550
     - +0.110 (29.145)
     - every rule but TM2.c passes, no DRC marker (sign-off command, ``signoff/ceq_density.toml --only drc``, 650 s)

Trial 1 failed the func, shift, stage-slack and power targets at the bound: the third stage of the delay-buffer read (``u_time_interpolator.product_i`` to ``h_i_copy1``) lost 0.145 ns and the shift mode's reset-recovery path 0.102 ns, neither of them on the traced read paths.
The critical-path keep-out of trial 2 took both back to about 0.02 ns.
Trials 3 to 5 then moved the fill of the layers that have room to spare further from the wires and apart: ranked by added capacitance times the workload's activity, trial 2's list was led by the clock tree's upper nets, up by a few femtofarads each at the clock's rate, and by long buffered nets of 0.08 to 0.2 pF, up by 30 to 50%. The effect fell from 0.163 to 0.110 mW, while each metal layer stayed at 36 to 37% of the die (Metal2 35.55%, the least).
Metal1 and Metal2 keep the fill at 0.5 um from their wires, since they have the least room: Metal2 ends at 35.55% of the die, and before trial 1, with the fill 1.0 um from the wires, it reached only 29.3%.

The clock figures with the grounded fill of trial 5, by the clock check of ``make own-checks`` on the fill's extraction: ``clk_core`` insertion delay 2.215 to 2.417 ns (2.206 to 2.407 without the fill, in the same extraction), skew 0.202 ns (0.202), SRAM leads 0.369 to 0.471 ns, every target met.
