==========================================
r09: sign-off of the four taps, second run
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 690e18f with an empty build folder, on 8 threads.
Against run r06 it adds the register tree trim, places only the read-path registers by bank (trial p7 of :doc:`r06_placement`), and names the tie nets apart from their cells.
The flow took 83 minutes to GDS and views, and the sign-off command 38 minutes.
The verdict was SIGNOFF FAIL: 26 checks pass, and ``clocks`` and ``rtl`` fail.

What passed
===========

DRC (862 rules of the kit's deck, no marker), LVS, routing (0 opens, shorts or rule violations), antennas, parasitics, slack, electrical, the power grid and IR drop, power, equivalence of the final netlist with the synthesized one, gate-level simulation of both netlists, crossings, structure, the bench, coverage and mutants all pass.
Static IR drop is 0.070% (0.84 mV) on VDD and 0.063% (0.76 mV) on VSS, fed at the 147 and 126 crossings of the chip's TopMetal2 stripes, and the power on the workload is 32.3 mW at the typical corner.
The worst SRAM pin reads 0.553 ns of slew against 0.595 ns and 53.8 fF against 64 fF at the slow corner.

Setup and hold are met in both modes at all three corners:

.. list-table:: Sign-off slack, ns
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.471
     - +0.032
   * - func
     - typical
     - +3.248
     - +0.036
   * - func
     - fast
     - +3.820
     - +0.054
   * - shift
     - slow
     - +0.232
     - +0.032
   * - shift
     - typical
     - +1.970
     - +0.036
   * - shift
     - fast
     - +2.920
     - +0.054

The tie-net fix cleared every check that run r06 could not read: parasitics, gate-level simulation, equivalence, structure, crossings, power and IR drop.

What failed
===========

Six register clock pins are over the 150 ps limit at the typical corner, the worst at 383 ps::

    fail slew/func/typ_1p20V_25C: 383.22 ps (at most 150), settings[17]$_DFF_PN0__clone1/CLK; 6 of 3117 pins over

All six hang on one net of the tree below the register file's active-settings gate, ``clknet_2_1_0_u_regfile.active_clock``.
Its buffer at (722, 903) drives four ``settings`` registers beside it and two clones of ``settings[17]`` that the clone stage put next to their loads, at (276, 646) and (749, 457), the second across the island.
The gate's subtree has only 23 registers, so the tree builder gave it two levels and no leaf buffer near the far clones.
The same clones make that subtree the latest of the tree after routing (mean 2.635 ns, max 2.775 ns against a register mean of 2.33 ns).
The fix is for the flow: a clock gate whose clones lie far from it needs a leaf buffer by them, as the island's gate copies already do for the big gated subtrees.

The comparison of the final netlist with the RTL found differences in its proofs, while its 64 random runs passed::

    fail outputs: 1 of 109 outputs differ from the RTL: s_axi_rdata[31]
    fail registers: 1289 of 3064 registers' next states differ from the RTL: u_pass_control.pass_bank, u_pass_control.phase, ...
    fail macros: 118 of 2012 macro inputs differ from the RTL: u_history.bank[3].memory.macro/A_ADDR[0], ...
    note: 50 registers of the RTL have no partner: u_stream_in.row_base[9], u_stream_in.symbol[3], u_estimate_builder.select_copy1[3], u_history.capture_gate.enable, u_pass_control.phase[2] and 45 more
    note: nothing fails under the pending row ceq:rtl:random in signoff 1.6d: remove the row if its fault is mended

Among the 50 RTL registers without a partner are several that took the core reset at commit b8ee500 and whose input never leaves their reset value, such as ``u_pass_control.phase[2]``.
Synthesis now removes them as constants, which it could not do while they started unknown, and the proof then leaves them free on the RTL side, so the next states that read them differ.
That is the likely cause, and it is not yet shown.
The equivalence check proves the final netlist equal to the synthesized one, and the bench passes on both netlists from random starts and from all ones, so the differences are not seen at the ports in any run.
The random runs now pass, so the clones' start states are settled and the ``tool:`` row for them is removed from the pending list.

The own checks passed except the SRAM clock leads below.
The scan shift simulation went through all eight chains, 421 to 448 flops on each of the seven ``clk_core`` chains and 78 on the ``clk_axi`` chain.
The read path takes 8 cycles against 9, and its seven stages keep between 0.588 ns (stage 3, products to the ``H`` copies) and 6.963 ns of setup slack against 0.5 ns on sign-off's parasitics.
No datapath register drives more than 24 loads, and each of the 99 clones matches its source's data, clock, reset and scan enable (clone report in ``runs/r09_clones.txt``).
Nothing is drawn on TopMetal2, and the four-state simulation shows no unknown control output after reset.
On this run's final database and views, ``make own-checks-bad`` saw every own check fail on its bad input, all ten of them, the three spoiled SDCs of the views check among them.

Clock trees
===========

.. list-table:: ``clk_core`` at the slow corner, before (run r06) and after (this run) the tree trim
   :header-rows: 1

   * - stage
     - skew, r06
     - skew, r09
     - insertion delay, r09
   * - tree (flow)
     - 0.736
     - 0.209
     - 2.167 to 2.376
   * - global route (flow)
     - 0.694
     - 0.524
     - 2.240 to 2.765
   * - detailed route (flow)
     - 0.749
     - 0.671
     - 2.104 to 2.775
   * - final, sign-off parasitics
     - 0.726
     - 0.645
     - 2.097 to 2.742, mean 2.324

The trim brings the spread at the tree stage from 0.736 to 0.209 ns, but routing gives much of it back.
The late end is the active-settings subtree above, and the early end the combiner's north gate (2.104 ns) and the first bins of the equalizer's gate, whose leaves are one level shallower than the rest.
``scripts/clock_arrivals.tcl`` gives the arrivals by gate and by distance from the clock pin (``build/ceq/reports/clock_arrivals.txt``).

The ECO measured the SRAM leads after routing and moved delay buffer 0's chain by one stage (0.054 ns lead) and combiner 1's (0.639 ns), but did not measure them again.
On sign-off's parasitics delay buffer 0 leads by 0.171 ns and combiner 1 by 0.513 ns, both outside the 0.3 to 0.5 ns window, and the other six between 0.328 and 0.468 ns.
One stage was not enough, so the ECO must repeat the step until each lead is inside the window.

Flow against sign-off
=====================

The flow's worst func path after the ECO is not one that sign-off times: it runs from ``test_mode`` through the reset bypass to the ``RESET_B`` pin of a clone of the accumulator's bank select, under the 5 ns bound of the flow's SDC, at -0.010 ns.
Mode ``func`` holds ``test_mode`` at 0, so that path does not exist at sign-off.
Sign-off's worst func path, ``settings[17]`` to the builder's ``difference_i[15]``, was timed in both views by ``scripts/compare_paths.tcl``:

.. list-table:: Worst func path at the slow corner, ns
   :header-rows: 1

   * - item
     - sign-off
     - flow
     - difference
   * - launch clock latency
     - 2.7205
     - 2.7677
     - +0.0472
   * - data path, cells
     - 8.4002
     - 8.6253
     - +0.2251
   * - data path, nets
     - 0.2700
     - 0.3032
     - +0.0332
   * - capture clock latency
     - 2.3721
     - 2.3543
     - -0.0178
   * - clock reconvergence pessimism
     - 0.1486
     - 0.1735
     - +0.0249
   * - slack
     - +0.4706
     - +0.1712
     - -0.2994

The flow reads the path 0.30 ns worse, so its margin stays pessimistic.
Most of the difference is in the cells, 2.7% slower in the flow: the flow reads the kit's Liberty, whose input pins carry capacitance ranges, while sign-off reads its own copy of an earlier revision.
The flow also scales both resistance and capacitance by 1.11 at the slow corner, where sign-off scales only capacitance, by 1.12, which makes the nets and the clock latencies a little slower.

The worst ``shift`` path, +0.232 ns, runs from ``rst_core_n`` through the test-mode bypass of the reset synchronizer and the reset buffer tree to the ``RESET_B`` pin of a clone of the accumulator's bank select, a recovery check under the 5 ns bound of ``ceq_resets.sdc``.
It is the worst because that bound is measured from the mean clock arrival, 2.441 ns, so the reset tree has about 2.6 ns for 1.9 ns of buffers and gates and the recovery time.
Since commit b8ee500 about 1,000 more registers hang on that tree.
The scan paths themselves have more than 25 ns of slack at the 40 ns shift period.

Figures
=======

The block has 36,316 cells after routing, of which 612 are tie cells, 3,117 flops (99 of them clones) and 7,474 buffers, at 59.68% utilization with its eight macros, against 54.61% at the floorplan.
Without the tie cells that is 35,704.
Synthesis gives 27,955 cells with the macros.
Wire length is 2,416,235 um, none on TopMetal1 or TopMetal2 for signals, with 251,887 vias.
The die is 2129.76 x 1341.90 um and the core 2109.60 x 1319.22 um.

.. figure:: r09_routed.png

   Run r09, routed, each bank and the registers of its read path in a colour of its own.
