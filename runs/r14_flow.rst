==================================================
Runs r14a to r14f: spare cells and the ECO's fixes
==================================================

Release 1.2 adds eleven clusters of spare cells and the ``ID`` straps to the flow (*sweetpea-ceq design plan*, section ECO readiness).
Trial r14a built them from commit d64a68c with the flow of release 1.1, and trials r14b to r14f mended what that build broke.
Each trial ran the whole flow or its ECO stage at 8 threads, and each reads its figures from the flow's own extraction unless a line says sign-off.

Spare cells and straps, trial r14a
==================================

The outline came out exactly as in release 1.1 (core 2109.60 x 1319.22 um, die 2129.76 x 1341.90 um), since the straps add 16 tie cells to the synthesized area of 1,501,905 um2 and take out 27 um2 of read multiplexer, so the pin table and the LEF pins stayed the same.
Floorplan utilization read 54.61% without the spares and 54.69% with them.
The spares took 2,324 um2 with their tie cells, 0.47% of the cell area at global placement.
On the routed database all 117 spares, their 24 tie cells and the 32 strap cells were present, FIRM, and in their places from global placement, with every spare input tied and every output open, and the 23 spare flops on ``clk_core`` leaves and in the scan chains.

A first version hung the spare flops' scan enable on the port net, and the 23 extra loads on that unbuffered net took placement setup to -0.02 ns.
Each spare flop now takes scan enable and reset from the nearest register of its unit.
``repair_tie_fanout`` had also deleted all 32 strap cells, since it gives every tied pin a tie cell of its own, so the straps are dont_touch through it.

.. list-table:: Trial r14a, the sign-off's timing, clock and power checks and the own checks
   :header-rows: 1

   * - figure
     - r13
     - r14a
   * - func setup, shift setup (sign-off)
     - +0.950, +0.138
     - +0.882, +0.129
   * - hold slow, typical, fast (sign-off)
     - +0.204, +0.127, +0.056
     - +0.191, +0.094, +0.045
   * - ``clk_core`` skew, insertion delay
     - 0.202, 2.264 to 2.466
     - 0.234, 2.153 to 2.387
   * - SRAM clock leads
     - 0.401 to 0.473
     - 0.348 to 0.495
   * - read-path stage slack
     - 0.584
     - 0.574
   * - power on the workload, mW
     - 28.93
     - 28.97

The sign-off of a metal-only trial on r14a's database then failed ``antenna`` on the base itself: ``net20753`` reached a ratio of 285.23 on Metal2 at ``_41765_/A`` (an ``sg13g2_nand2_1``), against 200.
The net runs 330 um from a buffer under the register file down through the gap in the island, and its last Metal2 run ends on that NAND input.
The route stage's antenna rounds gave it a diode in each round, nine in all, but the router joined each of them to the net's southern branch, not to the Metal2 island of the failing gate.

Fixes
=====

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - r14b
     - A gate that the route leaves over the antenna ratio takes the next size of its cell in the ECO's first round, and its nets are routed again (``sg13g2_nand2_2`` has 0.4784 um2 of gate against 0.2418).
     - no antenna violation; delay buffer 1's SRAM lead 0.506 ns, where the chain stage added in the ECO's second round delayed its clock 0.056 ns less than estimated
   * - r14c
     - A third ECO round on the second one's extracted layout.
     - delay buffer 1 at 0.401 ns, but history bank 0 at 0.501 ns: it read 0.496 ns in the third round, inside the window, and the rerouting of that round's own changes moved the ``clk_core`` mean
   * - r14d
     - The guard band of 0.04 ns in every round, not only in the first.
     - history bank 0 at 0.503 ns: at 0.497 ns one stage more would have taken it near 0.25 ns, so none was added
   * - r14e
     - A lead just over the window takes smaller chain buffers, from the pin backwards.
     - history bank 0 still at 0.503 ns: a smaller buffer by the pin made its lead longer, since the smaller input speeds up the stage before it, and the loop stopped there
   * - r14f
     - The chain buffer whose smaller size brings the lead nearest the target goes first, one at a time, while the slew at its loads stays within 0.18 ns at the slow corner.
     - every lead 0.367 to 0.479 ns, skew 0.183 ns, no antenna violation, setup +0.069 ns and hold +0.034 ns in the flow
