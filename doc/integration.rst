==============================
sweetpea-ceq integration notes
==============================

``ceq`` is delivered as one flat hard macro with eight SRAMs inside, built with four taps.
This page gives what chip integration needs beyond the ports and registers of *sweetpea-ceq interface*.
Figures that come from a layout name the run in ``runs/`` that made them, and all of them come from run r13, the release run of 1.1, unless a line says otherwise.

Outline and pins
================

The die is 2129.76 x 1341.90 um and the core 2109.60 x 1319.22 um, a rectangle of 1.6 to 1 with the long side east-west.
Signal pins are on Metal3 on the west and east edges and on Metal4 on the north edge, at least 2 um apart.
Nothing is placed on the south edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - span (um from the die's south-west corner)
   * - west
     - ``in_data[0]`` at the south end up to ``in_data[47]``, then ``in_ready`` and ``in_valid``
     - y = 556.08 to 658.98
   * - east
     - ``out_data[0]`` at the south end up to ``out_data[63]``, then ``out_last`` and ``out_valid``
     - y = 644.28 to 780.78
   * - north, west to east
     - the AXI write channels (``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``), the read channels (``s_axi_ar*``, ``s_axi_r*``) and ``irq``, then ``clk_axi`` and ``clk_core``, ``rst_axi_n`` and ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``
     - x = 993.12 to 1314.72

The floorplan script places the north pins in exactly this order, each bus from bit 0 up.
The AXI pins stand in front of the register file, and the clock pins at x = 1264.32 um (``clk_axi``) and 1266.72 um (``clk_core``), where both clock trees start.
The pin placer put the ordered group at the east end of the span that the floorplan allows between the two north macros.
The stream pins face the middle of the die's height, between the two delay-buffer macros on the west and the two combiner macros on the east.
The west and east orders are bus orders, so that the two demappers can abut with straight wiring.
Every stream pin is listed below with its layer, place and order.

Demapper interfaces
===================

The resource-element demapper (west) and the LLR demapper (east) are asked to accept the pin order and the timing below.
Their acceptance is awaited.
They are asked to accept exactly these points:

* the pin order and places of the table below, on Metal3, with ``in_data[0]`` and ``out_data[0]`` at the south ends;
* on the west, 4.0 ns of the 10 ns ``clk_core`` period outside the block for ``in_valid`` and ``in_data`` and for ``in_ready``, counted from the block's mean register clock;
* on the east, 4.5 ns outside the block for ``out_valid``, ``out_last`` and ``out_data``, with no ready: the LLR demapper must take one RE in every cycle that ``out_valid`` is high, for up to 900 consecutive cycles (an LTE-M subframe);
* the latency from the closing RE of a transmission's last group at the west port to the first RE of its burst at the east port, at most 4,000 ``clk_core`` cycles, about 2,850 cycles for an NB-IoT group of 8 and 3,900 for LTE-M (*sweetpea-ceq design plan*, section Throughput);
* ``in_ready`` low in the cycle after a group's closing RE and until no build or pass is pending, which on air is never reached, since the next group's first RE comes about 7,100 cycles after the close.

.. include:: ../runs/r13_pins.rst

Clocks and resets
=================

``clk_core`` and ``clk_axi`` must come from one source, with ``clk_axi`` divided by two and its rising edges on every other ``clk_core`` rising edge at the block's pins.
The block times the crossing between them as synchronous, so the chip's two clock trees must be balanced to each other at the block's pins.
The block's own trees reach their registers 2.35 ns after the pins at the slow corner on average (``clk_core`` 2.26 to 2.47 ns, ``clk_axi`` mean 2.38 ns; in release 1.0 2.31 to 2.81 ns and 2.43 ns), and the ``clk_axi`` tree is built to the same mean, so the chip balances the two pins and not the registers behind them.
The Liberty views give the insertion delay of each clock pin, and the chip's tree must allow for it at each corner.
Both resets are asynchronous and active low, and each is synchronized inside its domain.
``rst_core_n`` must stay low for at least 8 ``clk_core`` cycles and ``rst_axi_n`` for at least 4 ``clk_axi`` cycles.
The reset pins are timed by a 5 ns bound of their own and have no port budget.
In mode ``func`` the bound covers only the wire to each synchronizer's first stage.
In mode ``shift`` ``test_mode`` bypasses the synchronizers, so the same bound covers the whole reset tree, measured from the clock reference of the port's budget, which takes about 2.6 ns of it.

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

The Liberty views give the block's side of each budget.
The table below reads them at each corner against the budgets of the functional SDC.
Its margins leave out clock uncertainty and on-chip variation, which the views do not hold, so they are a guide and not a timing result.

.. include:: ../runs/r13_view_table.rst

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``.
Its supply pins are the TopMetal1 straps, 3 um wide every 100 um, running north-south, alternating between the two nets.
TopMetal2 belongs to the chip, and the block draws nothing on it.
The chip is expected to run TopMetal2 stripes east-west across the block at a pitch of 200 um for each net, VDD at y = 100 um and every 200 um above and VSS 100 um higher, and to drop vias wherever a stripe crosses a strap of its own net.
The block's static drop is judged with its supply fed only at those crossings, 147 for VDD and 126 for VSS in all.
In run r13 it was 0.068% (0.81 mV) on VDD and 0.108% (1.30 mV) on VSS, against the budget of 3% on each rail.
The power on the workload run was 28.9 mW at the typical corner (32.7 mW in release 1.0).

Hand-off views
==============

``make views`` writes, from the final database, the GDS, the LEF abstract, Liberty at the slow and the fast corner, each in an OpenROAD session of its own corner, the netlist without fill cells, the SPEF of each corner and the SDC of each mode, under ``build/ceq/views/``.
``make check-views`` reads each written SDC alone in a fresh session with the hand-off netlist, the kit's Liberty and the SPEF, and fails on a file that it sources, a warning while it is read or an unconstrained endpoint.

.. list-table:: Slack from the hand-off views alone, run r13
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.605
     - +0.179
   * - func
     - fast
     - +3.810
     - +0.035
   * - shift
     - slow
     - +0.073
     - +0.179
   * - shift
     - fast
     - +2.959
     - +0.035

These come from the views' own SPEF and the kit's Liberty, so they differ from the sign-off figures of the same run (setup +0.950 and +0.138 ns at the slow corner, hold +0.056 ns at the fast corner), which use the sign-off command's own extraction and library.
The LEF abstract and both Liberty views are committed in ``views/`` with a first line that names their generator and run, and the sign-off configuration holds them to the rebuilt ones: trial r13b wrote the committed views, and the release run r13 rebuilt them equal.
The Liberty views hold no on-chip variation, since the timing-model writer ignores the derates, and they are written in mode ``func`` only, so ``scan_en`` and the AXI inputs that the design ignores have no arcs.
The netlist, GDS and SPEF are not committed, and ``make views`` rebuilds them.
