==============================
sweetpea-ceq integration notes
==============================

``ceq`` is delivered as one flat hard macro with eight SRAMs inside, built with four taps.
This page gives what chip integration needs beyond the ports and registers of *sweetpea-ceq interface*.
Figures that come from a layout name the run in ``runs/`` that made them, and all of them come from run r23, the hand-off build of release 1.6.2, unless a line says otherwise.

Outline and pins
================

The die is 2155.20 x 1357.02 um and the core 2135.04 x 1334.34 um, a rectangle of 1.6 to 1 with the long side east-west.
Signal pins are on Metal3 on the west and east edges and on Metal4 on the north edge, at least 2 um apart.
Nothing is placed on the south edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - span (um from the die's south-west corner)
   * - west
     - ``in_data[0]`` at the south end up to ``in_data[47]``, then ``in_ready`` and ``in_valid``
     - y = 570.78 to 673.68
   * - east
     - ``out_data[0]`` at the south end up to ``out_data[63]``, then ``out_last`` and ``out_valid``
     - y = 644.28 to 780.78
   * - north, west to east
     - the AXI write channels (``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``), the read channels (``s_axi_ar*``, ``s_axi_r*``) and ``irq``, then ``clk_axi`` and ``clk_core``, ``rst_axi_n`` and ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``
     - x = 1017.12 to 1338.72

The floorplan script places the north pins in exactly this order, each bus from bit 0 up.
The AXI pins stand in front of the register file, and the clock pins at x = 1288.32 um (``clk_axi``) and 1290.72 um (``clk_core``), where both clock trees start.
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
* the latency from the closing RE of a transmission's last group at the west port to the first RE of its burst at the east port, at most 4,000 ``clk_core`` cycles; the burst ends about 2,850 cycles after that RE for an NB-IoT group of 8 and 3,900 for LTE-M, and its first RE comes one subframe pass (``K`` + 2 cycles) earlier (*sweetpea-ceq design plan*, section Throughput);
* ``in_ready`` low in the cycle after a group's closing RE and until no build or pass is pending, which on air is never reached, since the next group's first RE comes about 7,100 cycles after the close.

.. include:: ../runs/r23_pins.rst

Clocks and resets
=================

``clk_core`` and ``clk_axi`` must come from one source, with ``clk_axi`` divided by two and its rising edges on every other ``clk_core`` rising edge at the block's pins.
The block times the crossing between them as synchronous, so the chip's two clock trees must be balanced to each other at the block's pins.
The block's own trees reach their registers 2.19 ns after the pins at the slow corner on average (``clk_core`` 2.099 to 2.291 ns, mean 2.194 ns, ``clk_axi`` mean 2.169 ns), and the ``clk_axi`` tree is built to the same mean, so the chip balances the two pins and not the registers behind them.
The Liberty views give the insertion delay of each clock pin, and the chip's tree must allow for it at each corner.
Both resets are asynchronous and active low, and each is synchronized inside its domain.
``rst_core_n`` must stay low for at least 8 ``clk_core`` cycles and ``rst_axi_n`` for at least 4 ``clk_axi`` cycles.
The reset pins are timed by a 5 ns bound of their own and have no port budget.
In mode ``func`` the bound covers only the wire to each synchronizer's first stage.
In mode ``shift`` ``test_mode`` bypasses the synchronizers, so the same bound covers the whole reset tree, measured from the clock reference of the port's budget, which takes about 2.6 ns of it.
That path is the worst of mode ``shift``, +0.094 ns at the slow corner, and it misses with the fill at its bound and under the crosstalk bound (sections Fill and density and Crosstalk).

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

.. include:: ../runs/r23_view_table.rst

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``.
Its supply pins are the TopMetal1 straps, 3 um wide every 100 um, running north-south, alternating between the two nets.
TopMetal2 belongs to the chip, and the block draws nothing on it.
The chip is expected to run TopMetal2 stripes east-west across the block at a pitch of 200 um for each net, VDD at y = 100 um and every 200 um above and VSS 100 um higher, and to drop vias wherever a stripe crosses a strap of its own net.
The block's static drop is judged with its supply fed only at those crossings, 147 for VDD and 126 for VSS in all.
In run r23 it was 0.070% (0.84 mV) at worst, against the budget of 3% on each rail; the fill floats and carries no supply current.
The power on the workload run was 28.76 mW at the typical corner without the fill and 28.91 mW with the fill at its bound, under the target of 29.2 mW; the clock network draws 4.07 mW of it.

Current density
---------------

The grid's current density is judged on the sign-off run's static currents on the workload at the typical corner, fed at the crossings above, against the kit's technology LEF's average limits (*sweetpea-ceq design plan*, section Current density).
The worst ratio of current to limit on each layer, in run r23 (``runs/r23_current_density.txt``):

.. list-table:: Worst ratio of current to the kit's limit on each layer, with that item's current, run r23
   :header-rows: 1

   * - layer
     - ``VDD``
     - ``VSS``
   * - Metal1
     - 0.133 (0.035 mA)
     - 0.161 (0.071 mA)
   * - Via1
     - 0.019 (0.053 mA)
     - 0.018 (0.049 mA)
   * - Via2
     - 0.019 (0.053 mA)
     - 0.018 (0.049 mA)
   * - Via3
     - 0.019 (0.053 mA)
     - 0.018 (0.049 mA)
   * - Metal4
     - 0.009 (0.050 mA)
     - 0.008 (0.045 mA)
   * - Via4
     - 0.019 (0.053 mA)
     - 0.018 (0.049 mA)
   * - Metal5
     - 0.016 (0.093 mA)
     - 0.008 (0.047 mA)
   * - TopVia1
     - 0.013 (0.053 mA)
     - 0.012 (0.049 mA)
   * - TopMetal1
     - 0.005 (0.230 mA)
     - 0.006 (0.287 mA)

Metal2 and Metal3 hold only the via stacks' enclosures, which the model takes as part of the stacks, and the worst Metal1 items lie where a rail enters a cell's narrower supply pin, which the check judges at the pin's width.
Every current could grow 6.2 times before the worst item reached its limit.
The chip's vias at the crossings carry the block's whole current, 23.96 mA on each rail.
The largest current at one crossing is 0.297 mA on ``VDD`` and 0.392 mA on ``VSS``, against the kit's limit of 10 mA for each TopVia2 cut, so the current does not set the size of those arrays; the record lists every crossing's current.
Signal nets are not judged: the kit gives no RMS or peak limit.

Hand-off views
==============

``make eco-views`` writes the hand-off's filled GDS (section Fill and density) and, from its final database, the LEF abstract, Liberty in modes ``func`` and ``shift`` at the slow and the fast corner, each in an OpenROAD session of its own mode and corner, the netlist without fill cells, the SPEF of each corner, the SDC of each mode and the scan chain description (section Scan), under ``build/ceq_eco/views/`` (``make views`` writes the same for the frozen design's layout under ``build/ceq/views/``).
``make check-views`` reads each written SDC alone in a fresh session with the hand-off netlist, the kit's Liberty and the SPEF, and fails on a file that it sources, a warning while it is read or an unconstrained endpoint.

.. list-table:: Slack from the hand-off views alone, run r23
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +1.175
     - +0.220
   * - func
     - fast
     - +3.893
     - +0.079
   * - shift
     - slow
     - +0.011
     - +0.288
   * - shift
     - fast
     - +2.865
     - +0.083

These come from the views' own SPEF and the kit's Liberty, so they differ from the sign-off figures of the same run (setup +1.502 and +0.094 ns at the slow corner, hold +0.092 ns at the fast corner), which use the sign-off command's own extraction and library.
The worst ``shift`` setup endpoint of the views is the reset tree's recovery check, the path that misses its targets under the crosstalk bound and with the fill at its bound (section Crosstalk).
The LEF abstract, the four Liberty views and the scan chain description are committed in ``views/`` with a first line that names their generator and run, and the sign-off configuration holds them to the rebuilt ones: run r23 wrote the committed views, and its sign-off rebuilt them equal.
The Liberty views hold no on-chip variation, since the timing-model writer ignores the derates.
The ``func`` views (``ceq_slow.lib``, ``ceq_fast.lib``) have no arcs on ``scan_en`` and on the AXI inputs that the design ignores; the ``shift`` views (``ceq_shift_slow.lib``, ``ceq_shift_fast.lib``) are written with ``test_mode`` and ``scan_en`` at 1 and both clocks at 40 ns, and carry the arcs of ``scan_en`` and of the scan ports through the chains.
The netlist, GDS and SPEF are not committed, and ``make views`` rebuilds them.
The GDS holds no time stamps and each SPEF a fixed ``*DATE`` line, so a rebuild of the same layout gives the same files byte for byte; the release record gives the SHA-256 of every view (*Run r23: release 1.6.2, the AXI slave's fix routed around the frozen layout's wires*, section Hand-off views and their checksums), against which a received copy can be matched.
The SPEF, like the sign-off parasitics, leaves the fill out; section Fill and density gives the fill's bound.
Each SPEF keeps its coupling capacitors as such, between the nodes of the two nets (the extraction grounds only those under 0.1 fF), so the chip can run its own crosstalk analysis on it.
The block's own timing takes crosstalk by a bound, not by analysis (section Crosstalk).

The LEF abstract marks ``clk_core`` and ``clk_axi`` as clock pins, the two ports on which the constraints define clocks, and gives every signal pin its antenna figures, so that the chip's router can check the nets that it draws to the block.
An input's gate area is the sum of the kit's gate areas of the cell inputs on its net inside the block, and an output's diffusion area is that of the cell that drives it, each with ``ANTENNAMODEL OXIDE1``.
Each pin also lists the block's own metal and cut area on its net by layer (``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``), which the chip's checker adds to its own wiring.
``make views`` writes all of it from the final database (``flow/abstract_lef.py`` after the abstract writer), and ``make check-views`` fails on a signal pin without its figures.

Every input but ``scan_en`` and ``clk_core`` reaches one cell, and those two reach two buffers each.
In run r23, 100 inputs see 0.1092 um2 (a hold buffer), 16 see 0.18 to 0.21 um2, ``clk_core`` 1.0400 um2 (its tree root and a trim buffer), ``test_mode`` 1.4508 um2 and ``scan_en`` 2.9016 um2 (the inputs of the large buffers that drive their nets across the die).
Every output is driven by an ``sg13g2_buf_1`` with 0.7086 um2 of diffusion.
The 15 AXI inputs that the register file ignores (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, both ``prot`` fields, ``s_axi_wdata[15]`` and ``s_axi_wdata[31:28]``) reach no gate and state 0.
With the kit's ratio of 200 for a gate without diffusion, the block's own wiring leaves the chip about 13.7 um2 of metal on the tightest input (``in_data[8]``), some 70 um of minimum-width Metal3 or Metal4.
The west and east pins abut the demappers and stay well inside that.
The AXI and test nets that cross the die need a diode beside the pin or a jump to a higher layer near it, which the chip's router adds from these figures.
The block has no diodes of its own at its inputs, since a diode for each input would reopen the signed-off layout for a risk that the chip's own antenna check now covers.

Metal1 to TopMetal1 are blocked over the whole die, so the chip reaches the block only at its pins and crosses it only on TopMetal2.
The abstract writer blocks only the bounding box of the block's shapes, which reaches the die edge on the west, east and north, where the pins sit, but starts at y = 10.71 um on the south edge, where the lowest grid vias end, so the flow blocks that strip as well.
In runs r13, r14 and r15 the strip held nothing in the GDS but the die outline (read with KLayout, every layer below y = 10.71 um).
From run r16 on it holds filler shapes from 2 um above the die edge up, like the rest of the die (6,962 of them), and the flow's obstruction keeps the chip's wiring out of it.

Crosstalk
=========

The block's timing is judged under a bound on crosstalk: late paths with every coupling capacitor doubled and early paths with none (*sweetpea-ceq design plan*, section Crosstalk).
Under that bound with the fill at its bound (``runs/r23_si_bound.txt``) every hold target holds, at every corner, but setup does not: in mode ``func`` it is +0.314 ns as judged and -0.013 ns in the flow's own reading, and in mode ``shift`` -0.401 ns as judged and -0.486 ns in the flow's reading.
The ``shift`` path is the reset tree's recovery path from ``rst_core_n`` through the synchronizers' bypass, under the reset pins' 5 ns bound.
The Liberty views carry nominal delays without that bound. In mode ``shift`` the chip should hold ``rst_core_n`` steady for a cycle around the shift's first edge, as a tester does, or allow 0.7 ns more for the reset tree.
Glitches are not analysed, and the nets at the block's pins couple to the chip's wiring, which the chip's own analysis must cover.
Every clock net of the block is routed at twice the least spacing, so the block's clock pins see less coupling than its data pins.

Scan
====

The block has full scan in eight chains, seven on ``clk_core`` and one on ``clk_axi``, with no lockup latch, since no chain changes clock.
Every flop of the block but the first stage of each reset synchronizer is a scan flop (``sg13g2_sdfrbpq``, scan data on ``SCD``, scan enable on ``SCE``), and the SRAMs are not in the chains.

.. list-table:: Scan chains, run r23
   :header-rows: 1

   * - chain
     - scan input
     - scan output
     - clock
     - flops
   * - 0 to 6
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
     - ``clk_core``
     - 491, 506, 492, 503, 501, 510 and 489
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``clk_axi``
     - 79

To shift, ``test_mode`` and ``scan_en`` are held at 1 and both resets at 1 (deasserted), and both clocks run at 25 MHz with their rising edges aligned.
Each rising edge of a chain's clock shifts one bit in at ``scan_in[N]`` and one out at ``scan_out[N]``; the shift test applies the inputs and compares the outputs at the falling edge.
``make views`` writes the chains as stitched in the final netlist, every flop by instance name in shift order from the scan input, to ``views/ceq_scan_chains.txt`` (``scripts/scan_chains.py``), and the scan shift check of ``make own-checks`` compares it with the netlist and shifts a pattern through every chain in simulation.
Mode ``shift`` has its own SDC and its own Liberty views, ``views/ceq_shift_slow.lib`` and ``views/ceq_shift_fast.lib``, so the chip can time its scan paths through the block (section Hand-off views).

No ATPG tool is installed here, so no test patterns have been generated and the stuck-at fault coverage of the chains is not measured.
The chip's test flow must generate the patterns from the hand-off netlist and this description.

The SRAMs are not in the chains, and their BIST ports stay tied off inside the block.
The block's own memory test covers them (section Memory test).

Memory test
===========

The chip runs the memory test over AXI4-Lite, with no pin of its own, at the ordinary ``clk_core`` of 100 MHz in mode ``func``.
The sequence and the registers are in *sweetpea-ceq interface*, section Memory test.

1. Make sure the streams are idle: ``STATUS.idle`` reads 1, and the resource-element demapper sends no transmission until the test ends (``in_ready`` is low while it runs).
2. Optionally set ``IRQ_ENABLE[2]`` to get ``irq`` at the end.
3. Write 0x1 to ``MBIST_CONTROL``. An answer of SLVERR means that a transmission, a build, a pass or a test was still under way two cycles after the write, and nothing was started.
4. Wait 26,629 ``clk_core`` cycles (0.266 ms), for ``irq`` with ``IRQ_STATUS.TEST_DONE``, or poll ``MBIST_STATUS`` until DONE reads 1.
5. Read ``MBIST_STATUS``: FAIL = 0 is a pass. Otherwise ``MACRO_FAIL`` names each failing macro (bits 0 to 3 the history banks, 4 and 5 the delay buffers, 6 and 7 the combiner) and ``MBIST_FAILURE`` the first failure by macro, element and word address.
6. Write 0x4 to ``IRQ_STATUS``.

The test destroys the contents of every SRAM, which only matters for a transmission in progress, and it cannot start while one is open.
Settings, the weight table and the interrupt enables are kept, and the next transmission is handled as after a reset.
A core reset stops a test at once.
While ``test_mode`` is 1 the test cannot drive the SRAMs, so scan patterns need not care about it.

The test detects, on every word and bit of all eight SRAMs:

* stuck-at, transition and coupling faults between cells, and address-decoder faults (March C-, run over a solid and a physical checkerboard background);
* write-mask bits of the delay buffers stuck enabled or stuck disabled, in either half;
* stuck nets and hold cells between the block's logic and every address, enable, write, data and mask-enable input of each SRAM, since the test drives the SRAMs through their functional inputs;
* faults on each SRAM's read data up to the capture registers that the block uses, bits [47:32] of the history banks included.

During a test every SRAM is accessed in nearly every cycle.
On the main bench's clean test at the typical corner the block drew 42.41 mW (SRAMs 28.89 mW, clock network 4.92 mW, flops 6.20 mW, other logic 2.41 mW), 1.48 times the 28.76 mW of the functional workload, for the 0.266 ms of the test (``make test-power``, run r22, ``runs/r22_test_power.txt``).
Scaled from the sign-off run's functional figures by that ratio, and so not analysed at the test's own current map, the static IR drop is about 0.10% on the worse rail (1.2 mV) and the worst current density about 0.24 of the kit's limit, both well inside their budgets.

It does not cover the SRAMs' BIST ports, which are tied off and unused, retention or data-dependent leakage over time, or the logic behind the capture registers, which the scan chains cover.
Every bit of a word carries one value in both backgrounds, so a short between two data nets of one SRAM that always carry the same value is not found.

Fill and density
================

The block fills itself.
Its LEF blocks Metal1 to TopMetal1 over the whole die, so the chip's fill does not enter the block on those layers, and the block's GDS carries filler shapes on Metal1 to Metal5, TopMetal1 and Activ, on each layer's filler datatype (22) in the top cell ``ceq``.
TopMetal2 stays the chip's: the block draws nothing on it, filler or otherwise, and the chip's wiring and fill over the block are its own.
GatPoly is not filled: the cells and SRAMs give 21.1% of the die against the kit's least of 15%.
No filler shape comes within 2 um of the die edge.
The fill keeps clear of the clock trees, the critical paths and the delay-buffer read paths, and Activ filler lies only outside the cells (*sweetpea-ceq design plan*, section Fill).

The kit's density rules were judged on the filled GDS by the sign-off command (``signoff/ceq_density.toml``): every rule passes except M2Fil.h, the Metal2 minimum of 25% in an 800 by 800 um window, and TM2.c, the global TopMetal2 minimum of 25%, at 0.00%, which is the chip's to meet with its own TopMetal2.
M2Fil.h fails in the window centred at (1200, 800) um, whose lower left corner is at (800, 400) um, with 24.35% of Metal2 (``runs/r23_density_windows.txt``, ``make density-windows``).
The block's LEF blocks Metal2 over the die, so the chip cannot make that up with its own Metal2 or fill, and the rule stays open in ``signoff/pending`` (*Run r22: release 1.6.1, the AXI slave's fix as a metal-only change*, section Fill and density).
For the chip's own sums, the block's area counts at 0% on TopMetal2.

The sign-off parasitics and the SPEF of the hand-off views leave the fill out: both extractions read the database, which holds no filler shapes.
With every metal filler shape taken as grounded metal, the worst the floating fill can be, the block's figures moved by the amounts in ``runs/r23_fill_bound.txt``: setup by -0.033 ns (func) and -0.055 ns (shift) at the slow corner, which takes ``shift`` to +0.039 ns against its target of +0.1 ns, hold by +0.001 to +0.049 ns, the clock-pin slew by +0.7 ps, and the power by +0.152 mW to 28.91 mW, under its target of 29.2 mW; every other target is still met.
The crosstalk bound's table (section Crosstalk) holds the fill at its bound too.
A chip that times the block from the hand-off views can take those amounts as the fill's bound.

Metal-only changes
==================

The layout carries 117 spare cells in eleven clusters beside the units, and the version and ``TAPS`` fields of ``ID`` come from a tie-high and tie-low pair for each bit (*sweetpea-ceq design plan*, section ECO readiness).
A late fix to the function can then be made in the metal and via layers alone, with the base layers of the signed-off layout unchanged.

The hand-off is such a change.
``rtl/`` holds the frozen design, and ``make`` builds its layout to ``build/ceq``; the change ``eco/axi_handshake`` makes the AXI slave's fix (*sweetpea-ceq design review*, R40) on that layout's final database and writes the hand-off to ``build/ceq_eco``.
It takes 14 spare gates, eleven of the register file's cluster and three of the pass-control cluster, and moves ``ID`` bit 8 to its tie-high cell, so the version reads 3 (``runs/r23_eco_metal.txt``).
103 spare cells are left for a later change, every spare flop among them.

A change is a folder under ``eco/`` with three files.
``rtl.patch`` is the fix as a patch to the RTL and the bench, which is applied to copies in the ECO build and never to ``rtl/``.
``change.tcl`` maps it by hand onto the spares: each new spare gate or flop by its kit cell, and each connection by query (a register's pin, a pin in the fan-in of a register input that reads a given net, a cell's pin, a tie output of an ``ID`` bit).
``settings.mk`` gives the bench plusargs of the changed design, where the patched bench needs any.
``make eco-synth eco-views`` then builds ``build/ceq_eco`` from the final database of ``build/ceq``: it synthesizes the patched RTL, takes for each spare the nearest free one of its cell, makes the connections, routes the changed nets, streams the GDS, fills it, extracts and writes the views.

The changed nets are routed in an OpenROAD session of their own, read from a DEF of the changed database in which every other net's wires are special wiring, which the detailed router keeps as it stands.
Special wiring carries no non-default rule, so each clock wire is drawn there wider by its rule's extra spacing (0.21 um a side), and the new wires keep twice the least spacing from it.
Where a held wire leaves a changed net's pin no way in, the router reports a violation against it, and the next round frees that net and routes it with the changed ones, or, for a clock net, draws it at its true width on that layer.
The wires of the routed nets are then copied back into the changed database, so every other net keeps the frozen layout's wires exactly.
In the hand-off (run r23, ``runs/r23_eco_metal.txt``) the change connects 34 nets, 14 of them new, and its second round routed with no violation.
Three nets that it does not connect were routed again, since their wires blocked its pins: ``net25567``, the input buffer's net to ``request_data[2]``, over the output pin of the spare inverter of ``bvalid``, and ``_20923_`` and ``_20927_`` beside ``bresp[1]``'s output net at the AXI slave's cell ``_51667_``.
One clock net, ``clknet_leaf_48_clk_core_regs``, is held at its true width on Metal2 beside the register file's spares, where 2.9 um of its wire lies closer than twice the least spacing to the new wires (``make clock-spacing``: 107.6 um of Metal2 clock wire in all, 104.7 um in the frozen layout).
Every other net's wires in the hand-off's DEF are the frozen layout's, segment for segment, and no cell was added, removed, resized or moved.
The database holds no filler shapes, so the ECO routes without taking any out, and the fill stage fills the ECO's streamed GDS again from its own database: Activ filler comes out the same, and metal filler changes only where the ECO's wires changed the free area, so the change stays in the metal masks.
``signoff/ceq_eco.toml`` judges the result against the patched RTL, with ``frozen`` holding the base layers, ports, pins, pin order, outline and clock tree to the frozen design's final database, and ``make eco-density`` runs the kit's density rules on its filled GDS.
A change that raises the version field moves the two tie outputs of each changed bit, so software can tell the fixed silicon apart.
