==========================================================
Run r15: release 1.2.1, the load limit over every datapath
==========================================================

Run r15 is the release run of release 1.2.1.
Release 1.2's load check and clone stage counted as datapath only the pass pipeline's units and pass control's weights (*sweetpea-ceq design review*, R24).
The specification now gives every register of every unit a class (*sweetpea-ceq design plan*, section Register classes), ``flow/register_groups.tcl`` follows that table, and the load check compares the two.
On run r14's final database the wider count fails on the estimate builder's ``difference_i[16]`` (29 loads) and ``difference_q[16]`` (27), the sign bits of the frequency-interpolation differences; every other datapath register of the stream input, the RS accumulator, the estimate builder, the register file and the AXI slave was within 24.
The clone stage now copies those two from placed timing, like the other datapath registers; the RTL is unchanged (the plan's section Register classes says why).

The run was the flow in a clean checkout of commit aa0ff64 beside the project's locked limits, with an empty build folder, at 8 threads.
Its views were committed as 97c0b46, whose only change is the views, and at that commit ``make signoff SIGNOFF_FLAGS=--record`` found every stage up to date and ran the sign-off and the own checks.
``signoff run signoff/ceq.toml --release`` then ran on the same build from a checkout of commit 3cb8a2d, which holds the run's ``runs/signoff.csv``.

Trial r15a, the same flow from the clone stage on in the working build, with a first form of the table that already counted the estimate builder's datapath registers, made the same clones and the same final figures to the last digit of its report (``build/ceq/reports/6_final.txt``), and its ``rtl`` and ``equiv`` passed (``signoff run --only rtl,equiv``); it decided that no other change was needed.

Verdict
=======

The flow's stages took 1,769 s by its runtime report.
The sign-off command ended **SIGNOFF PASS**: 30 checks pass, and ``frozen``, ``levels``, ``faults`` and ``record`` had nothing to judge (``--record`` wrote ``runs/signoff.csv``).
Every own check passed in the same run: scan shift through all eight chains, four-state RTL, delay-buffer reads, latency and stage slack, register loads and classes, clocks and utilization, no TopMetal2, and the views.
``make own-checks-bad`` on the same build saw all seventeen bad inputs fail, the three new ones among them: the estimate builder's ``difference_i[16]`` with its clone folded back (29 loads), a plan that lists ``difference_i`` as control, and a flow table that misspells the stream input's ``taken``.
After the two bad inputs that fold a clone back were made one script with a pattern (commit b13f60f), ``make own-checks-bad`` ran again on the same build and again caught all seventeen.

``signoff run signoff/ceq.toml --release`` on the same build, from a checkout of commit 3cb8a2d (``runs/signoff.csv`` of this run, ``signoff/pending`` empty) beside the locked limits, took 500 s and ended **SIGNOFF PASS**: 31 checks pass, ``lock`` and ``record`` (17 of 17 figures) among them.
With the sign-off command's pass and every own check passing, release 1.2.1 is **signed off**.

Its DRC ran 862 KLayout rules, the kit's main deck and its extra rules, with no marker; the release run, on a design of over 10,000 cells, ran the main deck's 590.
Density was not checked in either.

What was run
============

* The flow, every stage from synthesis to the GDS and the hand-off views, at 8 threads.
* The whole sign-off with ``--record``, beside the locked limits, so that ``lock`` compared them, and the release sign-off.
* The project's own checks, ``make own-checks-bad`` and ``make control-trees``.
* The metal-only rehearsal on the released database (run r15r, *Metal-only rehearsal* below).

Not run: the kit's density rules, a second antenna deck stricter than the kit's, and timing of the block inside a chip.

Targets
=======

.. list-table::
   :header-rows: 1

   * - target
     - release 1.2 (r14)
     - release 1.2.1 (r15)
   * - func setup, slow, at least +0.8 ns
     - +0.851
     - +0.855
   * - shift setup, slow, at least +0.1 ns
     - +0.193
     - +0.188
   * - hold, slow, typical and fast
     - +0.127, +0.104, +0.055
     - +0.167, +0.102, +0.062
   * - ``clk_core`` register skew, slow, at most 0.25 ns
     - 0.187
     - 0.198
   * - insertion delay, at most 2.807 ns
     - 2.195 to 2.381
     - 2.205 to 2.403
   * - SRAM clock leads, 0.3 to 0.5 ns
     - 0.365 to 0.476
     - 0.358 to 0.478
   * - ``clk_axi`` mean less ``clk_core`` mean, within 0.1 ns
     - -0.023
     - -0.023
   * - clock-pin slew, typical, at most 150 ps
     - 112
     - 113
   * - read path, at most 9 cycles, worst stage slack at least 0.5 ns
     - 8, 0.538 (stage 3)
     - 8, 0.553 (stage 3)
   * - register loads, at most 24 per datapath register
     - 24 over the pass pipeline's 1,580 registers; the estimate builder's ``difference_i[16]`` and ``difference_q[16]`` at 29 and 27 were not counted
     - 24 over all 2,647 datapath registers of the plan's table in twelve units, with 93 clones of 83 sources in ``runs/r15_clones.txt``
   * - power on the workload, typical corner, at most 29.2 mW
     - 28.96
     - 29.03
   * - static IR drop, VDD and VSS, at most 3%
     - 0.075%, 0.092%
     - 0.062%, 0.086%
   * - die and pins
     - 2129.76 x 1341.90 um
     - unchanged, pin table equal to r14's line for line (``runs/r15_pins.rst``)
   * - floorplan utilization with the spares, 54.0 to 55.0%
     - 54.69%
     - 54.69%
   * - spare cells, at most 1% of the standard-cell area
     - 2,324 um2, 0.47%
     - 2,324 um2, 0.47%, the same 117 cells at the same places
   * - DRC and LVS
     - clean
     - clean

Figures from the sign-off run (slack, skew by the own clock check with the sign-off parasitics, power, IR) unless the row says otherwise.
Every target of release 1.2 is met again.
Four figures are worse than release 1.2's while inside their targets:

* Shift setup, 5 ps: its worst path is still the reset tree's recovery under the 5 ns bound of the reset bypass.
* ``clk_core`` skew, 11 ps, and the latest register, 22 ps: the late end is ``u_delay_buffer.capture[119]``, from which the ECO's last trim round took a trim buffer back (0.134 ns off the mean at that point); the flow's own extraction after the trim read 2.204 to 2.352 ns, and the final detailed route moved it by 0.05 ns, as in r14 (2.202 to 2.351 in the flow, 2.195 to 2.381 at sign-off).
* Power, 0.08 mW, all of it in the clock network (4.50 to 4.58 mW): the clock tree stage reports the same arrivals as r14's to the picosecond (``5_cts.clock.txt``), and the post-route trim resized 13 buffers and added 10 where r14's resized 8 and added 10. The two clones' clock pins account for a few microwatts of it.
* The shortest SRAM lead, 7 ps, on history bank 1.

Loads by class
==============

.. list-table::
   :header-rows: 1

   * - class
     - registers
     - over 24 loads
   * - datapath
     - 2,647 (stream input 80, RS accumulator 112, estimate builder 192, history 128, delay buffer 160, pass control 96, time interpolator 469, equalizer 325, combiner 192, stream output 64, register file 773, AXI slave 56)
     - none; the most loaded is a bank-weight clone at 24
   * - select
     - 85
     - none
   * - control
     - 401
     - ``u_estimate_builder.busy`` 45, ``u_estimate_builder.mode`` 42, ``group_close`` 28
   * - spare flops
     - 23
     - none

The new clones (``runs/r15_clones.txt``; every other clone is the same as in r14):

.. list-table::
   :header-rows: 1

   * - clone
     - source
     - source's loads before
     - source after
     - clone
   * - ``u_estimate_builder.difference_i[16]`` clone 1
     - ``u_estimate_builder.difference_i[16]``
     - 29
     - 15
     - 15
   * - ``u_estimate_builder.difference_q[16]`` clone 1
     - ``u_estimate_builder.difference_q[16]``
     - 27
     - 14
     - 14

Each clone stands beside its source (difference_i 52 um and difference_q 18 um west of its source), since the I and Q halves of the builder's arithmetic are placed apart.
Both take the source's data, clock, reset and scan enable (the clone rows of the load check), ``rtl`` passed all seven items with them (2,906 of 3,242 registers' next states proved, 336 of 11,799 compare points on 64 random runs of 20,000 cycles with no difference), and ``equiv`` proved 3,200 of 3,200 registers.

The control registers' trees, from ``make control-trees`` with the sign-off parasitics at the slow corner (``runs/r15_control_trees.txt``): ``busy`` 7 buffers in 3 levels, setup +4.391 ns, hold +0.809 ns; ``mode`` 10 in 5 levels, +2.126 ns, +0.319 ns; ``group_close`` 5 in 3 levels, +6.993 ns, +0.492 ns; the worst transition at a tree input 0.394 ns against the flow's limit of 0.55 ns.

Other figures
=============

* Cells: 27,810 synthesized; 35,910 after routing, of which 676 are tie cells, 3,156 flops (93 clones, 23 spares), 7,074 buffers, 35 clock gates and 117 spare cells; 58.98% utilization routed.
* The spare clusters and ``ID`` straps are placed before the clone stage, so they stand where they stood in r14.
* Mutants: 30 of 30 and 15 of 20 in control logic, with the survivors 92, 99, 100, 102 and 107, as in release 1.2 (the RTL is unchanged).
* Hand-off views read alone (``make check-views``): func slow +0.566/+0.144 ns, fast +3.860/+0.019 ns; shift slow +0.130/+0.144 ns, fast +3.027/+0.019 ns.
* The ECO's three rounds left no antenna violation and no router marker, and no gate needed a larger cell for the antenna rule.

Metal-only rehearsal
====================

Run r15r repeated the metal-only rehearsal once on this release's final database (``make eco-signoff`` with ``--record`` for the ECO build's rows): the same five spares of the register file's cluster, since the spares did not move, and **SIGNOFF PASS** with 30 checks, ``frozen`` at 0 cells added, removed, resized or moved and 71 nets rerouted, and ``rtl`` and ``equiv`` passing against the patched RTL and its synthesis (*Runs r14r1, r14r and r15r*, ``runs/eco_rehearsal.rst``).
It is a trial, and nothing of it is released.

Seen and left alone
===================

* The estimate builder's sign bits are cloned, not rewritten: an offset-binary difference in the sum ``2 * third + difference``, like the one the multiplier already uses, would remove the sign extension and the clones in a later RTL revision.
* Three control registers drive buffer trees over 24 loads; each has over 2 ns of setup slack.
* The fix of the congestion reports' file names (R22) has still not been seen to act: no incremental global route of this run ended congested.
* The ECO's SRAM lead correction by whole chain stages lands up to 0.06 ns from its estimate; the shortest lead, 0.358 ns, is 58 ps inside the window.
* The locked ``cells = 60000`` is twice the specification's estimate of about 30,000; nothing fails under it.

.. figure:: r15_routed.png

   Routed layout of run r15, each history bank and its read path in a colour of its own, the spare clusters and ``ID`` straps in black
