======================================================
r05: sign-off of the whole build from a clean checkout
======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit ef01c1b with an empty build folder, on 8 threads.
It built the block from synthesis to GDS and views, ran ``signoff run signoff/ceq.toml`` in full and then the project's own checks.
The pending list and the record of figures came from the same run.

What changed since r03
======================

Run r04, from a clean checkout of commit 92811d7, had stopped in the ECO, whose detailed routing stood at 56 shorts on Metal4 and did not converge::

    [INFO DRT-0199]   Number of violations = 56.
    Viol/Layer      Metal4
    Short               56

Its history bank 1 had led the register mean by 0.374 ns after the tree, 0.077 ns at global route and 0.016 ns after detailed routing.
The chain to that pin started from a tree node south of the history island while the bank's pins face north, so the chain crossed the island, which no estimate before routing sees, and the ECO then shortened a chain whose wires had to find their way round the island again.
Since commit ef01c1b a chain starts only from a node on the side that the macro's pins face.
Bank 1 then led by 0.469 ns after the tree and 0.529 ns at global route, and no chain crosses a macro.
That it also removed the shorts is shown by this run's ECO, which routed without violations, not by a run of r04's database.

Flow figures
============

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow
     - hold WNS, slow (fast)
     - cells
     - utilization
   * - global route, with repair
     - -0.048 ns
     - +0.052 (+0.033) ns
     - 33,714
     - 58.94%
   * - detailed route, extracted
     - -0.008 ns
     - +0.033 (+0.002) ns
     - 33,728
     - 58.95%
   * - ECO, extracted
     - +0.067 ns
     - +0.015 (+0.023) ns
     - 33,791
     - 58.99%

Detailed routing took 2,154 s and the ECO 1,797 s, both ending with no violations and no antenna misses.
The SRAM clock leads came out of detailed routing between 0.310 and 0.596 ns, and the ECO added a chain stage at delay buffer 1 and history bank 1, the two over 0.5 ns.
It also buffered seven SRAM pins, added 52 hold cells, resized four cells for setup, and routed 128 nets again.

.. list-table:: Clock trees after the ECO, flow extraction
   :header-rows: 1

   * - figure
     - value
   * - ``clk_core`` register arrival, slow corner
     - 2.025 to 2.424 ns, mean 2.253 ns, 2,696 registers
   * - ``clk_axi`` mean less ``clk_core`` mean
     - -0.014 ns slow, +0.025 ns fast
   * - SRAM clock leads on the ``clk_core`` mean, slow corner
     - 0.310 to 0.467 ns, all seven inside 0.3 to 0.5 ns
   * - clones
     - 81, the worst register load 24 after cloning against 129 before

Sign-off
========

The sign-off command judged the block in modes ``func`` and ``shift`` at the slow, typical and fast corners::

    PASS  electrical   19 of 19 items passed, 89 s
    PASS  slack        39 of 39 items passed, 91 s
    PASS  clocks       16 of 16 items passed, 161 s
    PASS  gatesim      24 of 24 items passed, 170 s
    PASS  power        4 of 4 items passed, 322 s
    PASS  equiv        6 of 6 items passed, 985 s
    PASS  ir           2 of 2 items passed, 1011 s
    OPEN  rtl          6 of 7 items passed, 1132 s
    PASS  lvs          12 of 12 items passed, 1172 s
    PASS  drc          3 of 3 items passed, 2087 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ceq (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check found no locked copy beside the clean clone and compared nothing, and the other checks marked N/A have nothing listed to judge.
The open item is the random runs of the RTL comparison, 268 differences on registers whose fan-in holds flow clones, which ``signoff/pending`` lists as a fault of the command (*sweetpea-ceq verification*, section Layout against the RTL).
The same run's own checks passed, the clone comparison among them (81 clones, 0 rows amiss).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +1.057 ns in ``func``, +0.252 ns in ``shift``
   * - hold slack, slow, typical and fast corners
     - +0.048, +0.035 and +0.045 ns
   * - clock-pin slew, typical corner
     - 105 ps at most
   * - ``clk_core`` insertion delay and skew, slow corner
     - 2.02 to 2.42 ns, mean 2.25 ns, skew 0.40 ns
   * - SRAM clock leads with the sign-off parasitics
     - 0.306 to 0.465 ns
   * - stage slack from the delay-buffer read to ``out_data``
     - 1.183 ns at the worst of seven stages
   * - worst SRAM pin slew and capacitance, slow corner
     - 0.541 ns (0.5952 allowed), 58.1 fF (64 allowed)
   * - power on the workload, typical corner
     - 29.2 mW
   * - static drop, fed at the chip's TopMetal2 crossings
     - 0.75 mV (0.063%) on VDD, 0.65 mV (0.054%) on VSS
   * - wire length, router violations, DRC markers
     - 1,947,481 um, 0, 0
   * - cells, utilization
     - 33,791, 58.99%

Setup in ``func`` reads +0.067 ns in the flow's own extraction and +1.057 ns in sign-off's, since the flow scales its slow-corner wires by 1.11 and estimates the nets that the ECO changed.
The whole run took 2 hours 15 minutes on 8 threads: 96 minutes for the flow to GDS and views (detailed routing 35 and the ECO 21), 35 for the sign-off command, whose DRC deck set the pace, and 4 for the own checks.

.. image:: r05_routed.png
