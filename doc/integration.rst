=============================
sweetpea-ceq integration notes
=============================

``ceq`` is delivered as one flat hard macro with seven SRAMs inside.
This page gives what chip integration needs beyond the ports and registers of *sweetpea-ceq interface*.
Figures that come from a layout name the run in ``runs/`` that made them.

Outline and pins
================

The die is 2060.16 x 1296.54 um and the core 2040.00 x 1273.86 um (run r01b), a rectangle of 1.6 to 1 with the long side east-west.
Signal pins are on Metal3 on the west and east edges and on Metal4 on the north edge, at least 2 um apart.
Nothing is placed on the south edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - span (um from the die's south-west corner)
   * - west
     - ``in_data[0]`` at the south end up to ``in_data[47]``, then ``in_ready`` and ``in_valid``, 2.10 um apart
     - y = 509.88 to 612.78
   * - east
     - ``out_data[0]`` at the south end up to ``out_data[63]``, then ``out_last`` and ``out_valid``, 2.10 um apart
     - y = 644.28 to 780.78
   * - north
     - the AXI4-Lite ports, ``irq``, both clocks, both resets, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``, in the order that the pin placer chose (the LEF gives each pin)
     - x = 897.12 to 1245.12

The west and east orders are bus orders, so the two demappers can abut with straight wiring.
The stream pins face the middle of the die's height, between the two delay-buffer macros on the west and the two combiner macros on the east.

Clocks and resets
=================

``clk_core`` and ``clk_axi`` must come from one source, with ``clk_axi`` divided by two and its rising edges on every other ``clk_core`` rising edge at the block's pins.
The block times the crossing between them as synchronous, so the chip's two clock trees must be balanced to each other at the block's pins.
The block's own trees and the budgets that follow from them are in the Liberty views.
In run r05 both trees reach their registers 2.25 ns after the pins at the slow corner (1.42 ns typical, 0.96 ns fast), within 0.02 ns of each other, so the chip balances the two pins and not the registers behind them.
Both resets are asynchronous, active low, and synchronized inside, with minimum lengths of 8 ``clk_core`` cycles and 4 ``clk_axi`` cycles.

Port budgets
============

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block
     - reason
   * - ``in_*``
     - 4.0 ns, input and output
     - the resource-element demapper abuts on the west
   * - ``out_*``
     - 4.5 ns
     - the LLR demapper abuts on the east
   * - ``s_axi_*``, ``irq``
     - 11 ns of the 20 ns ``clk_axi`` period, each way
     - the interconnect is across the die
   * - ``scan_*``
     - a quarter of the period
     - tester budget in shift

The LLR demapper has no ready, and the block streams one RE per cycle for a whole subframe.
The first RE of a group waits at the west port (``in_ready`` low) until the previous group's work has ended, which on air never happens, since the next group's first RE comes about 7,100 cycles after the close and the work takes at most about 3,900.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``.
Its supply pins are the TopMetal1 straps, 3 um wide every 100 um, running north-south, alternating between the two nets.
TopMetal2 belongs to the chip, and the block draws nothing on it.
The chip is expected to run TopMetal2 stripes east-west across the block at a pitch of 200 um for each net and to drop vias wherever a stripe crosses a strap of its own net.
The block's static drop budget of 3% per rail is judged with its supply fed only at those crossings.

Hand-off views
==============

``make views`` writes the GDS, the LEF abstract, slow and fast Liberty views, the netlist with SPEF for each corner, and the SDC of each mode under ``build/ceq/views/``.
