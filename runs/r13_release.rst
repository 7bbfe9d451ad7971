========================================================
Run r13: release 1.1, clock balance and power recovery
========================================================

Run r13 is the release run of commit 9568344: one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout beside the project's locked limits, with an empty build folder, then ``signoff run signoff/ceq.toml --release`` on that build.
The commit holds the RTL, flow and views of trial r13b (*Run r13: clock balance and power*); the release run rebuilt the views equal.

Verdict
=======

``make signoff SIGNOFF_FLAGS=--record`` took 2,335 s in all.
The sign-off command ended **SIGNOFF PASS**: 30 checks pass, and ``frozen``, ``levels``, ``faults`` and ``record`` had nothing to judge (``--record`` wrote ``runs/signoff.csv`` instead of comparing it).
Every own check passed in the same run, and ``make own-checks-bad`` on the same build saw all ten fail on their bad inputs.

``signoff run signoff/ceq.toml --release`` on the same build, from the same checkout brought to commit f112a94 (these records, with ``runs/signoff.csv`` of this run and an empty ``signoff/pending``), took 443 s and ended **SIGNOFF PASS**: 31 checks pass, ``lock`` and ``record`` among them.
Its DRC notes that the kit's extra rules are not run on a release of over 10,000 cells, and that density was not checked.
The record run's DRC did run them: it reports 862 KLayout rules against the release run's 590, the kit's main deck and its extra rules in six parts, with no marker in any of them.
An earlier version of this record said that the extra rules had not been run on this GDS, which held only for the release run.
With the sign-off command's pass and every own check passing, release 1.1 is **signed off**.

What was run
============

* The flow, every stage from synthesis to the GDS and the hand-off views, at 8 threads.
* The whole sign-off, with the checkout beside the locked limits, so that ``lock`` compared them.
* The project's own checks, and ``make own-checks-bad``.

Not run: the kit's density rules, which the sign-off command leaves out unless asked; a second antenna deck stricter than the kit's; timing of the block inside a chip.

Targets
=======

.. list-table::
   :header-rows: 1

   * - target
     - release 1.0 (r11)
     - release 1.1 (r13)
   * - ``clk_core`` register skew, slow corner, at most 0.25 ns
     - 0.499
     - 0.202
   * - maximum insertion delay, at most 2.807 ns
     - 2.807
     - 2.466
   * - SRAM clock leads, 0.3 to 0.5 ns
     - 0.345 to 0.478
     - 0.401 to 0.473
   * - ``clk_axi`` mean less ``clk_core`` mean, within 0.1 ns
     - -0.064
     - +0.032
   * - power on the workload, typical corner, at least 10% below 32.74 mW
     - 32.74
     - 28.93 (-11.6%)
   * - func setup, slow, at least +0.439 ns
     - +0.439
     - +0.950
   * - shift setup, slow, at least +0.091 ns
     - +0.091
     - +0.138
   * - hold, slow, typical and fast
     - +0.158, +0.108, +0.066
     - +0.204, +0.127, +0.056
   * - read path, cycles and worst stage slack
     - 8, 0.691
     - 8, 0.584
   * - clock-pin slew, typical, at most 150 ps
     - 57
     - 104
   * - static IR drop, VDD and VSS
     - 0.068%, 0.067%
     - 0.068%, 0.108%
   * - DRC and LVS
     - clean
     - clean
   * - outline and pins
     - as specified
     - unchanged

.. list-table:: Power by the sign-off power run's groups, mW
   :header-rows: 1

   * - group
     - r11
     - r13
   * - SRAMs
     - 16.65
     - 15.13
   * - clock network
     - 6.75
     - 4.50
   * - flops
     - 5.38
     - 5.36
   * - other logic and repair buffers
     - 3.96
     - 3.93
   * - of all, leakage
     - 0.01
     - 0.01
   * - total
     - 32.74
     - 28.93

Other figures
=============

* Clocks: ``clk_core`` insertion delay 2.264 to 2.466 ns, mean 2.351 ns; ``clk_axi`` 2.376 to 2.393 ns, mean 2.383 ns; port-register skew 0.115 ns; the register trim of the ECO made 59 moves in its first round and 56 in its second.
* Register loads: at most 24 on every datapath register, with 89 clones of 80 sources in ``runs/r13_clones.txt``; five control registers over 24 loads drive buffer trees, ``u_estimate_builder.busy`` with 47 the largest.
* Cells: 27,719 synthesized; 36,149 after routing, of which 628 are tie cells, 3,129 flops (89 clones), 7,531 buffers and 36 clock gates; utilization 59.11% routed.
* Mutants: 30 of 30 and 15 of 20 in control logic, the fifth survivor being the delay buffer's new enable (*sweetpea-ceq verification*, section Mutant survivors).
* Hand-off views read alone: func slow +0.605/+0.179 ns, fast +3.810/+0.035 ns; shift slow +0.073/+0.179 ns, fast +2.959/+0.035 ns.

Seen and left alone
===================

* The ECO's incremental global route wrote six congested cells, the worst on a clock net (``clknet_1_0_0_u_history.capture_clk_north``, 200 tracks used of 5), into a file named ``-start_incremental`` in the checkout's root; detailed routing then ended with no violation, and the file is not part of the project.
* The shift mode's worst path is still the reset tree under the 5 ns bound of the reset bypass, now at +0.138 ns.

.. figure:: r13_routed.png

   Routed layout of run r13, each history bank and its read path in a colour of its own
