====================================
r06: first sign-off of the four taps
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 8180995 with an empty build folder, on 8 threads.
It built the four-tap block from synthesis to GDS and views and ran ``signoff run signoff/ceq.toml`` and the own checks.
The verdict was SIGNOFF FAIL, with 18 checks passing, DRC, LVS and routing among them.
The failures had three causes.

Tie nets named like their cells
===============================

The shared tie cells and their nets had the same names, ``tie_L_LO_151`` for both, so the written netlist and the SPEF could not tell them apart::

    fail slow_1p08V_125C: 642 of 37282 loaded nets have no or partial parasitics (unrouted or open?): tie_L_LO_151, ...
    error final/build: yosys exited with 1: .../layout/final.v:139473: ERROR: Failed to detect width for identifier \tie_L_LO_128!

The nets were routed, but sign-off read no parasitics for them, and every check that reads the final netlist stopped at it: ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power`` and ``ir``.
The scan shift simulation of the own checks failed to compile the netlist for the same reason (``'tie_L_HI_0' has already been declared in this scope``).
So this run gives no answer yet on the random runs of the ``rtl`` check, which the clone resets were meant to settle.
Since commit 690e18f a tie cell's net takes the cell's name with ``_net`` added.

Setup on the bank multipliers
=============================

Sign-off read -0.954 ns at the slow corner in mode ``func``, 21 endpoints, all products of bank 0's multiplier::

    fail setup/func/slow_1p08V_125C: -0.95409 ns (at least 0), u_time_interpolator.bank_weight_copy1[5]$_DFF_PN0__clone1/Q
      to u_time_interpolator.product_q[22]$_DFF_P_/D; 21 of 6939 endpoints miss, by 8.993 ns in all

The flow had read -0.480 ns at global route and -1.449 ns after detailed routing, and the ECO brought it to -1.178 ns with 248 resized cells.
The run placed the multipliers' cells locked in rows with the registers (trial p6 of :doc:`r06_placement`), which drew each multiplier out along its rows.
Trial p7, which locks only the registers, is what commit 99dd7c6 builds.

The own latency check, on sign-off's parasitics and the kit's Liberty, failed two stages of the read path against the 0.5 ns that each must keep::

    FAIL stage_2: 256 registers, worst setup slack -1.217 ns (at least 0.5), ...bank_weight_copy1[5]..._clone1/Q to ...product_q[22].../D
    FAIL stage_3: 199 registers, worst setup slack 0.488 ns (at least 0.5), ...product_q[1].../Q to h_q_copy2[1]..._clone1/D

Stage 2 is the multiplier above.
Stage 3 carries the products of the four banks, two north and two south of the island, to the tap adder, and its 0.488 ns is 12 ps short of the target.
The registers at both ends stand where trial p7 puts them too, so the next run must show whether stage 3 keeps its 0.5 ns.

Clock-pin slew at the typical corner
====================================

Five register clock pins were over the 150 ps limit at the typical corner, the worst at 208 ps::

    fail slew/func/typ_1p20V_25C: 208.15 ps (at most 150), u_history.read_e0_copy0[1]$_DFF_PN0_/CLK; 5 of 3117 pins over

That register hangs directly on an upper net of the ``clk_core`` tree, ``clknet_4_12_0_clk_core_regs``, whose driver at (604, 966) reaches four leaf buffers 670 to 1,080 um east, 0.21 pF of wire.
The tree builder left it there, and the flow has no check of clock slew at the typical corner.
The register tree trim of commit 846db71 puts a buffer in front of the earliest registers, which are such direct loads, and on the tree of run r09 the flow's estimate at the typical corner has its worst clock pin at 0.197 ns, against 0.321 ns on this run's tree, where sign-off read 0.208 ns.
That estimate is not a check, so the run that follows must show the slew.

Clock trees without the trim
============================

.. list-table:: ``clk_core`` at the slow corner, flow's reports
   :header-rows: 1

   * - stage
     - min
     - mean
     - max
     - skew
   * - tree
     - 1.827
     - 2.184
     - 2.564
     - 0.736
   * - global route
     - 1.904
     - 2.277
     - 2.598
     - 0.694
   * - detailed route
     - 1.822
     - 2.229
     - 2.571
     - 0.749

These are the "before" figures for the trim.
Sign-off's port-skew check read 0.260 ns at the core's port registers, within its 0.5 ns limit.

Other figures
=============

The other own checks passed: the four-state simulation, the register loads and clone comparison (99 clones), the clock check with all eight SRAM leads between 0.331 and 0.435 ns, nothing on TopMetal2, and the hand-off views' SDCs read alone.
Routed with 0 router violations, 0 DRC violations on the kit's deck and LVS clean, 36,813 cells at 59.89% utilization, 2,677,072 um of wire.
Hold at sign-off was +0.147, +0.117 and +0.082 ns at the slow, typical and fast corners.
The bench, coverage (100% of lines, 99.0% of branches) and mutants passed as at commit b8ee500.
