==============================================
Run r12: release 1.0.1, the RTL comparison met
==============================================

Run r12 is the release run of commit b8b3262: one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build folder, then ``signoff run signoff/ceq.toml --release`` on that build.
The commit copies only the plan's datapath and select registers in the clone stage (*Run r12: the RTL comparison and the clones*), runs the ECO twice with larger SRAM chain buffers for short leads, and holds the views that trial r12c wrote; the release run rebuilt them equal.

Verdict
=======

``make signoff SIGNOFF_FLAGS=--record`` took 3,045 s in all.
The sign-off command ended **SIGNOFF PASS**: 30 checks pass, ``rtl`` among them with all seven items, and ``frozen``, ``levels``, ``faults`` and ``record`` had nothing to judge.
The checkout lay beside the project's locked limits this time, so ``lock`` compared them and passed.

One own check failed in the same run: ``latency``, whose stage 3 (the time interpolator's products to the ``H`` copies) keeps 0.466 ns of setup slack against at least 0.5 ns.
It stands in ``signoff/pending`` under the key ``latency``.
The other six own checks passed, the clone comparison and all eight SRAM leads among them.

``signoff run signoff/ceq.toml --release`` on the same build, from the same checkout brought to commit 49d907d (these records, with ``runs/signoff.csv`` and ``signoff/pending`` of this run), took 442 s and ended **SIGNOFF PASS**: 31 checks pass, ``record`` among them, which finds the figures as this run wrote them.
Its DRC notes that the kit's extra rules are not run on a release of over 10,000 cells, and that density was not checked.
The sign-off command's verdict does not cover the project's own checks, so with the latency miss the block is still **not signed off**.

What was run
============

* The flow, every stage from synthesis to the GDS and the hand-off views, at 8 threads.
* The whole sign-off, as for release 1.0, with the checkout beside the locked limits.
* The project's own checks (``make own-checks``), and ``make own-checks-bad`` on the same build, in which all ten own checks failed on their bad inputs.

Not run: the kit's extra DRC rules and its density rules, which the sign-off command leaves out; a second antenna deck stricter than the kit's; timing of the block inside a chip.

Figures
=======

.. list-table:: Sign-off slack, ns
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.781
     - +0.168
   * - func
     - typical
     - +3.184
     - +0.104
   * - func
     - fast
     - +3.772
     - +0.047
   * - shift
     - slow
     - +0.281
     - +0.168
   * - shift
     - typical
     - +2.014
     - +0.104
   * - shift
     - fast
     - +2.962
     - +0.047

* Clocks: ``clk_core`` insertion delay 2.171 to 2.712 ns at the slow corner, mean 2.421 ns, skew 0.541 ns; ``clk_axi`` 2.290 to 2.350 ns, mean 2.322 ns; port-register skew 0.291 ns; clock-pin slew at the typical corner at most 67 ps.
* SRAM clock leads on sign-off's parasitics: 0.354 to 0.463 ns, all eight inside 0.3 to 0.5 ns.
* Read path: 8 cycles against 9 for both reads; stage slack from 0.466 ns (stage 3, missed) to 6.778 ns.
* Register loads: at most 24 on every datapath register, with 92 clones of 83 sources listed in ``runs/r12_clones.txt``; six control registers over 24 loads are driven by buffer trees, ``settings[17]`` with 51 the largest.
* Static IR drop 0.085% (1.02 mV) on VDD and 0.062% (0.74 mV) on VSS; power on the workload 32.9 mW at the typical corner.
* DRC 0 markers, LVS clean, routing 0 violations.
* Cells: 27,955 synthesized; 36,465 after routing, of which 612 are tie cells, 3,110 flops (92 clones), 7,618 buffers and 35 clock gates; utilization 59.81% routed, outline as before.
* ``rtl``: 335 of 11,724 compare points rest on the 64 random runs (the equalizer's products), the rest are proved.

Against run r11 the func setup slack rose from +0.439 to +0.781 ns and the shift slack from +0.091 to +0.281 ns, while the fast hold slack fell from +0.066 to +0.047 ns and the ``clk_core`` spread grew from 0.499 to 0.541 ns.

.. figure:: r12_routed.png

   Routed layout of run r12, each history bank and its read path in a colour of its own
