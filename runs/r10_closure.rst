=====================================================
Run r10: clock-pin slew, SRAM leads and the ECO drive
=====================================================

Run r09 ended SIGNOFF FAIL on two counts that the flow could mend: six register clock pins at up to 383 ps of slew at the typical corner, and two SRAM clock leads outside 0.3 to 0.5 ns.
Run r10 is one build, taken from the tree stage on through five trials, each restarted from the stage that it changed.
Its stages up to detailed placement are those of run r09's flow but for comments, and its final state, trial r10e, is the flow of commit 01c5c49, whose views are committed in ``views/`` and which run r11 rebuilt from a clean checkout.
The sign-off runs below were made on copies of the build at each trial, so that the build could go on.

.. list-table:: Trials, ``clk_core`` at the slow corner
   :header-rows: 1

   * - trial
     - change
     - result
     - decision
   * - r10a
     - a leaf buffer beside every register or gate clock pin over 120 um from the cell that drives it
     - 291 sinks, 213 leaf buffers: most sinks over 120 um were 100 to 250 um from a branch buffer, as the tree builder places them, and only 46 lay beyond 250 um, on sparse subtrees below gates; flow skew after the tree 0.362 ns
     - reach set to 250 um; stopped at global route
   * - r10b
     - reach 250 um
     - 52 sinks, 32 leaf buffers. Sign-off: clock-pin slew 55 ps at the typical corner (383 ps in r09), all eight SRAM leads inside the window (0.351 to 0.497 ns), setup +0.608 ns (func) and +0.256 ns (shift), hold +0.056 ns, skew 0.822 ns; ``electrical`` failed at one SRAM data pin, 0.760 ns of slew against 0.595 ns
     - see below
   * - r10c
     - ECO: a strong buffer beside each new hold cell whose net spans over 200 um, and the lead correction rounded to the nearest whole stage
     - the SRAM data pin's driver was a hold cell that the ECO had put on a 1,456 um net, beside the register; with its buffer, ``electrical``, ``clocks`` and ``slack`` pass
     - kept
   * - r10d
     - each clock gate moved to the median of its registers, and a copy of the gate for register groups over 300 um from it
     - 27 gates moved and 112 copies; setup after the tree -0.989 ns (TNS -127 ns) and -1.329 ns at global route, on paths into the moved gates' enables, the worst from ``test_mode`` to the active-settings gate under the flow's 5 ns bound, through a chain of 14 repair buffers
     - dropped; stopped at global route
   * - r10e
     - each leaf buffer takes its clock from the node of its branch, up to the gate, whose arrival comes nearest the register mean less 0.3 ns, on a node with a free load
     - 27 of the 32 leaf buffers moved up. Sign-off: SIGNOFF OPEN, only the ``rtl`` rows of the command open; setup +0.439 ns (func) and +0.091 ns (shift), hold +0.066 ns, skew 0.498 ns, clock-pin slew 57 ps, SRAM leads 0.345 to 0.478 ns; every own check passes
     - kept: the flow of run r11

Clock-pin slew
==============

In run r09 the active-settings gate of the register file had a two-level subtree for its 23 registers, and one of its leaf buffers drove four registers beside it and two clones of ``settings[17]`` that the clone stage had put beside their loads, 450 and 700 um away.
The tree stage now gives every register or gate clock pin that lies over 250 um from its driver a leaf buffer beside it, shared by the far pins of that net within a cluster's diameter.
Clock-pin slew at the typical corner fell from 383 ps to 55 ps (trial r10b) and 57 ps (trial r10e).

Clock skew
==========

.. list-table:: ``clk_core`` at the slow corner
   :header-rows: 1

   * - build
     - skew after the tree (flow)
     - skew, final (flow)
     - skew and insertion delay, sign-off parasitics
   * - r09
     - 0.209
     - 0.671
     - 0.645, 2.097 to 2.742
   * - r10b
     - 0.278
     - 0.868
     - 0.823, 2.187 to 3.009
   * - r10e
     - 0.326
     - 0.529
     - 0.499, 2.308 to 2.807, mean 2.495

The leaf buffers of trial r10b added a stage to branches that their long wires already made late, and the active-settings gate's registers reached their clock at 2.62 to 3.01 ns.
The gate itself is a sink of the ungated tree, clocked at about 2.1 ns like a register, and its subtree of four levels ran its branch buffers 250 um from its registers, since the gate stands by its enable logic and not by its registers.
Moving the gates to their registers (trial r10d) shortened those subtrees but lengthened the enables' paths past repair.
Taking each leaf buffer's clock from a higher node of its branch (trial r10e) brought the spread back under that of run r09, at the tree stage's estimates as after routing.
The late end is still the active-settings subtree (2.75 to 2.84 ns in the flow's final view) and a few ungated registers up to 2.80 ns; the early end is pass control's walk gate (2.31 to 2.48 ns), whose leaves are one level shallower.
Routing still adds about 0.2 ns to the spread that the tree stage estimates, most of it on the long branches.

SRAM clock leads
================

The ECO now reads each chain's own extracted stage delays and sets the number of stages that brings the lead nearest 0.4 ns, for every pin outside the window less a guard band of 0.04 ns.
Run r09's one stage at a time, without measuring again, had left two pins outside.
In trial r10e the ECO removed one stage from combiner 0 (0.244 ns after routing) and from delay buffer 0 (0.314 ns), added one to combiner 1 (0.597 ns) and history bank 0 (0.480 ns), and left the rest; on sign-off's parasitics the eight leads are 0.345 to 0.478 ns.

ECO drive of hold cells
=======================

Hold repair on the routed database puts its delay cells by the driver and sees no wire on the nets that it splits.
In trial r10b 65 delay cells drove nets over 150 um, and one, on the combiner's result bit 55, drove 1,456 um to an SRAM data pin and a buffer, with 0.760 ns of slew at the pin.
The ECO now gives each new delay cell on a net over 200 um a strong buffer beside it (five in trial r10c, six in trial r10e).
