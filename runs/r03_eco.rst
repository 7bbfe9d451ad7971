=====================================
r03: slew limit, clock layers and ECO
=====================================

Run r03 started from the placed database of r02 and changed the flow after it, against the misses that r02's sign-off had listed.
Repair held every net to a slew of 0.55 ns with margins of 20% on slew and 30% on capacitance, the clock nets were routed on Metal4 and Metal5, four clock gates got a copy on the far side of the history island, and the ECO on the routed database measured the SRAM clock leads again, buffered SRAM pins over their limits and repaired hold.
The flow was that of commit 92811d7 without its two ECO fixes, which came from this run and are told below.

Stage figures
=============

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow
     - hold WNS, slow (fast)
     - cells
     - utilization
   * - after the tree and repair
     - +0.074 ns
     - +0.044 (+0.044) ns
     - 33,227
     - 58.60%
   * - global route, with repair
     - -0.005 ns
     - +0.041 (+0.039) ns
     - 33,758
     - 58.97%
   * - detailed route, extracted
     - +0.104 ns
     - -0.060 (-0.011) ns
     - 33,767
     - 58.98%
   * - ECO, extracted
     - +0.100 ns
     - +0.013 (+0.027) ns
     - 33,858
     - 59.03%

Detailed routing took 1,987 s on 8 threads and ended with no violations and no antenna misses::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The figures are the flow's own, from its extraction with the kit's rules and a slow-corner factor of 1.11.

What the routed database showed
===============================

Only two SRAM pins were still over the kit's limits after routing, where r02 had 19 over slew and 10 over capacitance.
History bank 2's ``A_DIN[2]`` came out at 0.68 ns (the pin allows 0.5952 ns at the slow corner) and its ``A_DOUT[8]`` drove 0.12 pF (64 fF allowed).
Two more data pins were over the flow's own limit of 0.55 ns, and the ECO gave all four a strong buffer by the pin::

    [INFO FLW-0054] 4 SRAM pins over their limits get a buffer
    [INFO RSZ-0032] Inserted 49 hold buffers.
    [INFO FLW-0052] 425 nets routed again

Routing had moved the SRAM clock leads from the window of 0.3 to 0.5 ns that the tree stage set to between 0.043 and 0.579 ns, so the ECO removed or added a chain stage at four of the seven pins.

Two faults of the ECO
=====================

The final database then had three new misses that the routed one had not, all on delay buffer 0's data pins at 0.85 to 0.88 ns::

    u_delay_buffer.buffer[0].memory.macro/A_DIN[38]    0.55    0.88   -0.33 (VIOLATED)
    fanout13968/X                                      0.55    0.87   -0.32 (VIOLATED)

``repair_design`` in the ECO had split 84 nets, and the new nets had no parasitics until they were routed (``EST-0027 no estimated parasitics``).
It therefore put ``sg13g2_buf_1`` buffers by the drivers of 400 um wires into the SRAM pins.
The ECO now leaves ``repair_design`` out, since the pin buffers and the fanout split cover what the routed nets break.

History bank 2's clock pin reached about 0.29 ns of slew at the typical corner, against the 150 ps that sign-off allows on a clock pin.
Its lead had been too small, and the ECO took away the chain's last buffer, the one by the pin, so the buffer before it drove 370 um of wire round the macro to the pin.
A shortened chain now loses the stage before the last one and keeps the buffer by the pin.

Both changes are in the flow that the clean-checkout run r04 used.
