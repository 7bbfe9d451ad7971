===========================================
Run r11: release 1.0 of the four-tap block
===========================================

Run r11 is the release run of commit 00f1e32: one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build folder, then ``signoff run signoff/ceq.toml --release`` on that build.
The commit holds the flow of run r10 (*Run r10: clock-pin slew, SRAM leads and the ECO drive*) and the views that run r10 wrote; the release run rebuilt them equal.

Verdict
=======

``make signoff SIGNOFF_FLAGS=--record`` took 2,236 s in all, of which the flow's stages from synthesis to GDS and views took 1,432 s together, and the sign-off command's longest check, DRC, ended 681 s into its run.
It ended **SIGNOFF OPEN**: 28 checks pass, and the only open check is ``rtl``, whose three items stand in ``signoff/pending`` as faults of the command.
``lock``, ``frozen``, ``levels``, ``faults`` and ``record`` had nothing to judge: the checkout lay where no copy of the locked limits sits beside it, the configuration freezes nothing, the block holds no hardened block, lists no planted fault, and ``--record`` wrote ``runs/signoff.csv`` instead of comparing it.
Every own check passed in the same run.

``signoff run signoff/ceq.toml --release`` on the same build, from the same checkout moved beside the project's locked limits, took 568 s and ended **SIGNOFF FAIL**: 30 checks pass and ``rtl`` fails.
The release bars allow nothing open, so the three ``rtl`` items that the first run reported as open fail here.
In this run the lock check compares the project's copies with the locked files and passes, and the record check finds the figures within 2% of ``runs/signoff.csv`` as the first run wrote it.
Its DRC notes that the kit's extra rules are not run on a release of over 10,000 cells.

The block is therefore **not signed off**: only SIGNOFF PASS is.

What was run
============

* The flow, every stage from synthesis to the GDS and the hand-off views, at 8 threads.
* The whole sign-off: the bench on the RTL, coverage and mutants, gate-level simulation of both netlists, equivalence, the RTL comparison, structure, crossings, placement, macros, the power grid, routing, antennas, power on the workload, static IR drop, the kit's DRC deck (862 rules) and LVS, timing in both modes at the slow, typical and fast corners, clocks, electrical limits, the SDC and exceptions, the committed views against the rebuilt ones, the goals, and the record.
* The project's own checks: the scan shift through all eight chains, the four-state simulation, the read-path latency and stage slack, register loads and the clone comparison, clock insertion, skew and SRAM leads, nothing on TopMetal2, and each hand-off SDC read alone (``make own-checks``).
* ``make own-checks-bad`` on this build: all ten own checks failed on their bad inputs.
* ``scripts/compare_paths.tcl`` on the final database, the flow's view against sign-off's.

Not run: the kit's extra DRC rules, which the sign-off command leaves out of a release of this size; no [[fault]] is planted, so the ``faults`` check had nothing to run; the kit's density rules, which the sign-off command leaves out of its DRC run; a second antenna deck stricter than the kit's; timing of the block inside a chip, which waits for the chip.

Open rows
=========

.. list-table::
   :header-rows: 1

   * - row
     - figure
     - cause
   * - ``ceq:rtl:outputs``
     - ``s_axi_rdata[31]`` differs in the proof; the 64 random runs pass
     - a fault of the command: its proofs fail from the clone stage on, on netlists that its own ``equiv`` proves equal to the synthesized netlist, which passes them (*Run r10: the RTL comparison on stage netlists*); the project's clone comparison stands in
   * - ``ceq:rtl:registers``
     - 1,289 of 3,064 next states differ in the proof
     - the same
   * - ``ceq:rtl:macros``
     - 118 of 2,012 macro inputs differ in the proof
     - the same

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
     - +0.439
     - +0.158
   * - func
     - typical
     - +3.138
     - +0.108
   * - func
     - fast
     - +3.742
     - +0.066
   * - shift
     - slow
     - +0.091
     - +0.158
   * - shift
     - typical
     - +1.901
     - +0.108
   * - shift
     - fast
     - +2.888
     - +0.066

* Clocks: ``clk_core`` insertion delay 2.308 to 2.807 ns at the slow corner, mean 2.495 ns, skew 0.499 ns; ``clk_axi`` 2.399 to 2.459 ns, mean 2.431 ns; port-register skew 0.312 ns; clock-pin slew at the typical corner at most 57 ps.
* SRAM clock leads on sign-off's parasitics: 0.345 to 0.478 ns, all eight inside 0.3 to 0.5 ns.
* Read path: 8 cycles against 9 for both the delay-buffer and the history reads; its seven stages keep between 0.691 ns (stage 3, products to the ``H`` copies) and 6.739 ns of setup slack against 0.5 ns.
* Register loads: at most 24, with 99 clones of 89 sources listed in ``runs/r11_clones.txt``.
* Electrical: worst SRAM pin slew 0.564 ns against 0.595 ns, worst capacitance 56.6 fF against 64 fF, fanout 8 at most.
* Static IR drop 0.068% (0.82 mV) on VDD and 0.067% (0.80 mV) on VSS, fed at the 147 and 126 crossings of the chip's TopMetal2 stripes; power on the workload 32.7 mW at the typical corner.
* DRC 0 markers, LVS clean, routing 0 violations, nothing on TopMetal2.
* Cells: 27,955 synthesized; 36,481 after routing, of which 612 are tie cells (35,869 without them), 3,117 flops (99 of them clones), 7,628 buffers and 35 clock gates. Tie cells: 2,791 at the floorplan, one for each tied pin, and 612 after global placement shares them.
* Outline: die 2129.76 x 1341.90 um (2,857,925 um2 against at most 2,891,000), core 2109.60 x 1319.22 um; utilization 54.61% at the floorplan and 59.78% routed, macros counted.
* Wire length 2,427,205 um with 252,119 vias, none on TopMetal1 or TopMetal2 for signals.

Flow against sign-off
=====================

The flow's worst path on the final database is one that sign-off does not time: ``test_mode`` through the reset bypass to the ``RESET_B`` pin of ``store_address[0]``, under the 5 ns bound of the flow's SDC, at -0.008 ns.
Mode ``func`` holds ``test_mode`` at 0 and mode ``shift`` at 1, so the path exists in neither.
Sign-off's worst func path, ``settings[17]`` to the builder's ``difference_i[15]``, reads +0.439 ns at sign-off and +0.137 ns in the flow's view:

.. list-table:: Worst func path at the slow corner, ns
   :header-rows: 1

   * - item
     - sign-off
     - flow
     - difference
   * - launch clock latency
     - 2.9244
     - 2.9768
     - +0.0524
   * - data path, cells
     - 8.3172
     - 8.5399
     - +0.2227
   * - data path, nets
     - 0.2804
     - 0.3142
     - +0.0338
   * - capture clock latency
     - 2.4735
     - 2.4566
     - -0.0169
   * - clock reconvergence pessimism
     - 0.1479
     - 0.1722
     - +0.0243
   * - slack
     - +0.4388
     - +0.1373
     - -0.3015

The flow reads the path 0.30 ns worse, so its margin stays pessimistic, as in run r09.
Most of the difference is in the cells, 2.7% slower in the flow, which reads the kit's Liberty where sign-off reads its own copy of an earlier revision; the flow also scales resistance and capacitance by 1.11 at the slow corner, where sign-off scales only capacitance, which makes its nets and clock latencies a little slower.

The worst ``shift`` path, +0.091 ns, runs from ``rst_core_n`` through the test-mode bypass of the reset synchronizer and the reset buffer tree to the ``RESET_B`` pin of ``u_history.read_e0_copy1[2]``, a recovery check under the 5 ns bound of ``ceq_resets.sdc``.
It is the worst because that bound counts from the port's clock reference, 2.62 ns, so the reset tree has about 2.4 ns for 2.06 ns of buffers and wire and the recovery time; the tree reaches about 3,000 registers across the die.
The scan paths themselves keep more than 25 ns of slack at the 40 ns shift period.

Hand-off views
==============

The committed LEF abstract and the slow and fast Liberty views, written by run r10, equal the ones that this run rebuilt (``rebuilt`` check).
Read alone with the hand-off netlist, the kit's Liberty and the views' SPEF, the written SDCs give +0.129 ns setup and +0.123 ns hold (func, slow), +3.758 and +0.042 ns (func, fast), +0.020 and +0.123 ns (shift, slow) and +2.925 and +0.042 ns (shift, fast), against the sign-off figures above, which use the command's own extraction and library.

.. figure:: r11_routed.png

   Run r11, routed, each history bank and the registers of its read path in a colour of its own.
