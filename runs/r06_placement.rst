========================================
r06: placing the four read paths by bank
========================================

The four-tap netlist (RTL of commit b8ee500, floorplan of commit 5933f82) was first placed as the three-tap one had been.
Setup after detailed placement was +1.238 ns at the slow corner, but every bank's capture registers and multipliers sat north of the island, so the read data of banks 2 and 3, whose pins face south, ran round the island or through its gap.
The plan puts each bank's read path in the sub-band that its pins face, so the trials below looked for a way to hold them there.
All ran on 8 threads from the same power-grid database, and the figures are the flow's own, slow corner, placement wire estimates.

Trials
======

.. list-table::
   :header-rows: 1

   * - trial
     - method
     - outcome
   * - p0
     - placement as before
     - setup +1.238 ns after detailed placement, read paths of all four banks north of the island
   * - p1
     - an OpenROAD region for each bank's read-path registers, 100 um deep
     - the placer diverged (GPL-0305)
   * - p2
     - regions holding the registers and the multipliers between them, 10 um clear of the keep-out
     - the placer diverged again (GPL-0307)
   * - p3
     - read paths moved into their bands by scaling, locked, then ``global_placement -incremental``
     - the incremental pass was skipped, legalization moved cells 16.4 um on average, setup -3.363 ns (TNS -66.2 ns) after detailed placement
   * - p4
     - moved by scaling, locked, then a second full placement
     - overflow stalled at 0.24 with the wirelength growing, stopped at iteration 2,500
   * - p5
     - packed into legal rows spread over a 140 um band, locked, second full placement
     - setup -0.848 ns after global placement, +0.092 ns after repair and legalization, 2,249,882 um of wire
   * - p6
     - packed into rows filled to 65% from the island outwards, locked, second full placement
     - setup -0.350 ns after global placement, +0.036 ns after repair and legalization, 2,124,928 um of wire
   * - p7
     - as p6, but only the 200 read-path registers of each bank packed and locked, the multipliers left to the second placement
     - setup +1.476 ns after global placement, +0.354 ns after repair and legalization, 1,964,979 um of wire, every multiplier cell on its bank's pin side

The regions failed for a reason that the placer prints before it starts::

    [INFO GPL-0014] Region name: read_path_0.
    [INFO GPL-0015] Region area:                 59648.000 um^2
    [INFO GPL-0017] Fixed instances area:       479037.888 um^2
    [INFO GPL-0019] Utilization:                    -6.867 %

The 479,038 um2 is about the island's placement blockage with its keep-out, which the placer counts inside every region whether or not the region touches it.
Trial p3 failed because the placer leaves incremental mode when every instance is already placed::

    [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

and p4 because cells that are locked on top of each other keep their overlap, so the overflow can never fall to its target.

Fix
===

``flow/read_paths.tcl`` runs between two global placements.
It takes each bank's capture, weight-copy and product registers, 200 a bank, and packs them into legal rows of the band that the bank's pins face, 65% full from the island outwards.
Registers placed nearest the island take the rows nearest it, and each row keeps the registers' east-west order.
They stay locked while the second placement places the rest, and then only the detailed placer moves them.

Run r06 was built with p6, in which the multipliers' cells were packed and locked with the registers.
The packing keeps only the order of the cells, so each multiplier was drawn out along its rows, and its final adder, a ripple of about 4 ns at the slow corner, gained long wires.
In run r06 the flow read the bank 0 multiplier at -0.480 ns after global routing and -1.449 ns after detailed routing (``product_q[22]``, TNS -29.0 ns).
Trial p7, locking only the registers, lets the placer draw each multiplier compactly between its registers, and none of its cells left the bank's side of the island (counted on the logic cone behind each product register).
Its setup after global placement, +1.476 ns, is that of p0, and p7 is what commit 99dd7c6 builds.

The repair stage stops at a setup margin of 0.1 ns, so the slack after repair says little about the placement.

.. figure:: r06_placed.png

   Run r06 after detailed placement (trial p6), each bank and the registers of its read path in a colour of its own (``scripts/layout_picture.py`` with ``read-paths``).

Not checked
===========

Trials p1 to p5 and p7 were judged at placement only, and p1 and p2 were not tried with a larger density or without the island's blockage.
