=============================================
Run r14: release 1.2, ready for metal changes
=============================================

Run r14 is the release run of commit c0b1e82: the flow and ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout beside the project's locked limits, with an empty build folder, then ``signoff run signoff/ceq.toml --release`` on that build.
The flow's stages from synthesis to detailed routing ran from commit 7caf513, whose inputs to those stages are the same as c0b1e82's, so their content-hash stamps are the same.
The checkout was then brought to commit 545ecbf, whose ECO fixes changed only the ECO stage's inputs, and make ran the ECO and every later stage.
The views that it wrote equalled those of trial r14f byte for byte and were committed as c0b1e82, and at that commit ``make signoff`` found every stage up to date and ran the sign-off and the own checks.

Verdict
=======

The flow's stages took 1,931 s by its runtime report, and ``make signoff SIGNOFF_FLAGS=--record``, which then ran only the sign-off and the own checks, 845 s.
The sign-off command ended **SIGNOFF PASS**: 30 checks pass, and ``frozen``, ``levels``, ``faults`` and ``record`` had nothing to judge (``--record`` wrote ``runs/signoff.csv``).
Every own check passed in the same run: scan shift through all eight chains, four-state RTL, delay-buffer reads, latency and stage slack, register loads, clocks and utilization, no TopMetal2, and the views.
``make own-checks-bad`` on the same build saw all fourteen bad inputs fail.

``signoff run signoff/ceq.toml --release`` on the same build, from a checkout of commit 13a8ff5 (``runs/signoff.csv`` of this run, ``signoff/pending`` empty) beside the locked limits, took 478 s and ended **SIGNOFF PASS**: 31 checks pass, ``lock`` and ``record`` among them.
With the sign-off command's pass and every own check passing, release 1.2 is **signed off**.

Its DRC ran 862 KLayout rules, the kit's main deck and its extra rules in six parts, with no marker; the release run, on a design of over 10,000 cells, ran the main deck's 590.
Density was not checked in either.

What was run
============

* The flow, every stage from synthesis to the GDS and the hand-off views, at 8 threads.
* The whole sign-off with ``--record``, with the checkout beside the locked limits, so that ``lock`` compared them, and the release sign-off.
* The project's own checks, and ``make own-checks-bad``.

Not run: the kit's density rules, a second antenna deck stricter than the kit's, and timing of the block inside a chip.

Targets
=======

.. list-table::
   :header-rows: 1

   * - target
     - release 1.1 (r13)
     - release 1.2 (r14)
   * - func setup, slow, at least +0.8 ns
     - +0.950
     - +0.851
   * - shift setup, slow, at least +0.1 ns
     - +0.138
     - +0.193
   * - hold, slow, typical and fast
     - +0.204, +0.127, +0.056
     - +0.127, +0.104, +0.055
   * - ``clk_core`` register skew, slow, at most 0.25 ns
     - 0.202
     - 0.187
   * - insertion delay, at most 2.807 ns
     - 2.264 to 2.466
     - 2.195 to 2.381
   * - SRAM clock leads, 0.3 to 0.5 ns
     - 0.401 to 0.473
     - 0.365 to 0.476
   * - ``clk_axi`` mean less ``clk_core`` mean, within 0.1 ns
     - +0.032
     - -0.023
   * - read path, at most 9 cycles, worst stage slack at least 0.5 ns
     - 8, 0.584
     - 8, 0.538 (stage 3)
   * - register loads, at most 24 per datapath register
     - 24
     - 24, with 91 clones of 81 sources in ``runs/r14_clones.txt``
   * - power on the workload, typical corner, at most 29.2 mW
     - 28.93
     - 28.96
   * - static IR drop, VDD and VSS, at most 3%
     - 0.068%, 0.108%
     - 0.075%, 0.092%
   * - clock-pin slew, typical, at most 150 ps
     - 104
     - 112
   * - die and pins
     - 2129.76 x 1341.90 um
     - unchanged, pin table equal to r13's line for line (``runs/r14_pins.rst``)
   * - DRC and LVS
     - clean
     - clean

.. list-table:: Power by the sign-off power run's groups, mW
   :header-rows: 1

   * - group
     - r13
     - r14
   * - SRAMs
     - 15.13
     - 15.12
   * - clock network
     - 4.50
     - 4.50
   * - flops
     - 5.36
     - 5.48
   * - other logic and repair buffers
     - 3.93
     - 3.85
   * - of all, leakage
     - 0.01
     - 0.01
   * - total
     - 28.93
     - 28.96

The 23 spare flops sit on ``clk_core`` leaves with the rest, and the tree's power is the same as in r13 to 0.01 mW; the flops' group gained 0.12 mW, the spares' clock pins among it.

Spare cells and straps
======================

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spare cells
     - 117 in eleven clusters (23 scan flops, 94 gates) with 24 tie cells of their own
   * - spare area
     - 2,324 um2, 0.47% of the 492,138 um2 of standard cells at global placement
   * - utilization at the floorplan
     - 54.61% without the spares, 54.69% with them
   * - utilization routed
     - 58.87% without the spares, 58.95% with them
   * - cluster distance from its unit's register centre
     - 0.3 to 1.8 um, 14.4 to 18.6 um for the four bank clusters beside the fixed read-path rows
   * - ``ID`` strap pairs
     - 16, each within 1.0 to 5.0 um of the gate that its bit drives

Other figures
=============

* Cells: 27,810 synthesized; 35,858 after routing, of which 676 are tie cells (24 of the spares and 32 of the straps among them), 3,154 flops (91 clones, 23 spares), 7,044 buffers, 35 clock gates and 117 spare cells.
* The ECO gave ``_41765_`` the next size of its cell for the antenna rule in its first round, and its three rounds left no antenna violation and no router marker.
* ``rtl``: 2,906 of 3,240 registers' next states proved, every output, clock, reset and macro input proved, and 334 of 11,793 compare points on 64 random runs of 20,000 cycles with no difference.
* Mutants: 30 of 30 and 15 of 20 in control logic, with the survivors 92, 99, 100, 102 and 107 (*sweetpea-ceq verification*, section Mutant survivors).
* Hand-off views read alone: func slow +0.549/+0.099 ns, fast +3.860/+0.028 ns; shift slow +0.117/+0.099 ns, fast +3.007/+0.028 ns.
* The shift mode's worst path is the recovery of the reset tree under the 5 ns bound of the reset bypass, at +0.193 ns.
* No congestion report and no stray file was written, since no incremental global route ended congested.

Seen and left alone
===================

* The fix of the congestion reports' file names (*sweetpea-ceq design review*, R22) rests on the router's source: no incremental global route of this run ended congested, so it has not been seen to act.
* The ECO's SRAM lead correction by whole chain stages lands up to 0.06 ns away from its estimate, since a new stage shares the last stage's wire; the third round and the guard band of 0.04 ns take that up, and smaller chain buffers take the last few tens of picoseconds.
* The spare flops are kept in place by their FIRM status alone, since a dont_touch flop stops the tree builder; no repair resized or moved one in this run.
* The LEF's antenna figures are checked for presence and sign, not value; the partial metal areas count every layer of a pin's net inside the block, which errs on the safe side.
* Five control registers over 24 loads drive buffer trees, as in release 1.1 (``u_estimate_builder.busy`` 45, ``mode`` 42, ``difference_i[16]`` 29, ``group_close`` 28, ``difference_q[16]`` 27); the load limit binds the datapath registers.
  This record was wrong on two of them: ``difference_i[16]`` and ``difference_q[16]`` hold the sign of a difference and are datapath registers, which the load check of this release did not count, so release 1.2 did not meet the load limit on them (*sweetpea-ceq design review*, R24; corrected in release 1.2.1, run r15).
* Mutant survivor 107 still survives the sign-off's draw and is caught by the delay-buffer read check, which the draw cannot run.
* The locked ``cells = 60000`` is twice the specification's estimate of about 30,000; nothing fails under it.

.. figure:: r14_routed.png

   Routed layout of run r14, each history bank and its read path in a colour of its own, the spare clusters and ``ID`` straps in black
