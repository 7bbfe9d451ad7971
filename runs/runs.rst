=========
Run table
=========

One row per run of the flow that decided something.
``runs/signoff.csv`` holds the figures of the last full sign-off, written by ``make signoff SIGNOFF_FLAGS=--record``.
Slack is in ns at the slow corner in mode ``func`` (the fast corner's hold in brackets), with the timing that the stage reports.
Hold is not repaired before the clock tree, so placed hold figures are only a baseline.

.. list-table::
   :header-rows: 1

   * - run
     - commit of the RTL and flow
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - utilization
     - record
   * - r01a, ``TAPS`` = 4
     - c1ce3aa
     - detailed placement
     - +1.404
     - 0
     - -0.656 (-0.272)
     - 0 (trial global route)
     - not run
     - 33,766
     - 56.3%
     - :doc:`r01_taps`
   * - r01b, ``TAPS`` = 3
     - 34d5ed8
     - detailed placement
     - +1.655
     - 0
     - -0.653 (-0.271)
     - not run
     - not run
     - 29,940
     - 56.3%
     - :doc:`r01_taps`
   * - r02
     - a2d2eb4 to 00bb4d2
     - routed, GDS, full sign-off
     - +0.089 (sign-off)
     - 0 (sign-off)
     - -0.037 (-0.015)
     - 0
     - 0 (kit deck), 0 router markers
     - 32,430
     - 58.2%
     - :doc:`r02_first_route`
   * - r03
     - 92811d7, without its two ECO fixes
     - routed, ECO, GDS
     - +0.100 (flow)
     - 0 (flow)
     - +0.013 (+0.027)
     - 0
     - 0 router markers
     - 33,858
     - 59.0%
     - :doc:`r03_eco`
   * - r04, from a clean checkout
     - 92811d7
     - stopped in the ECO
     - +0.139 (flow, routed)
     - 0 (flow, routed)
     - +0.029 (+0.001), routed
     - 0
     - 56 router shorts on Metal4 in the ECO, not converging
     - 33,793 routed
     - 59.0%
     - this table and :doc:`r05_signoff`
   * - r05, from a clean checkout
     - ef01c1b
     - routed, ECO, GDS, full sign-off, own checks
     - +1.057, +0.252 in ``shift`` (sign-off)
     - 0 (sign-off)
     - +0.035 at the typical corner (sign-off)
     - 0
     - 0 (kit deck), 0 router markers
     - 33,791
     - 59.0%
     - :doc:`r05_signoff`
   * - r06, four taps, from a clean checkout
     - 8180995
     - routed, ECO, GDS, full sign-off
     - -0.954 (sign-off)
     - -8.993 (sign-off)
     - +0.082 at the fast corner (sign-off)
     - 0
     - 0 (kit deck), 0 router markers
     - 36,813
     - 59.9%
     - :doc:`r06_placement`, :doc:`r06_signoff`
   * - r07, from a clean checkout
     - 846db71
     - stopped in detailed routing when its make was ended by mistake; superseded by r08
     - -0.542 (flow, global route)
     - -5.421 (flow, global route)
     - +0.029 at the fast corner (flow, global route)
     - 0
     - not reached
     - 36,708 at global route
     - 59.8%
     - this table
   * - r08, from a clean checkout
     - 99dd7c6
     - stopped after timing repair on the tree, when run r06 showed the tie-net names
     - +0.154 (flow, after the tree)
     - 0 (flow, after the tree)
     - +0.038 at the fast corner (flow, after the tree)
     - not reached
     - not reached
     - 35,554 after the tree
     - 59.1%
     - this table
   * - r09, from a clean checkout
     - 690e18f
     - routed, ECO, GDS, full sign-off, own checks
     - +0.471, +0.232 in ``shift`` (sign-off)
     - 0 (sign-off)
     - +0.032 at the slow corner (sign-off)
     - 0
     - 0 (kit deck), 0 router markers
     - 36,316
     - 59.7%
     - :doc:`r09_signoff`
   * - r10a, trial of the tree stage
     - 7c7c2bc with clock leaf buffers at 120 um
     - stopped in global route
     - not recorded
     - not recorded
     - not recorded
     - not reached
     - not reached
     - not recorded
     - not recorded
     - :doc:`r10_closure`
   * - r10b, trial
     - 7c7c2bc with leaf buffers at 250 um and the lead ECO
     - routed, ECO, GDS, sign-off on a copy of the build
     - +0.608, +0.256 in ``shift`` (sign-off)
     - 0 (sign-off)
     - +0.056 at the fast corner (sign-off)
     - 0
     - 0 (kit deck)
     - 36,383
     - 59.7%
     - :doc:`r10_closure`
   * - r10c, trial
     - r10b with the ECO's hold-cell drive
     - ECO, GDS, sign-off of slack, clocks and electrical on a copy
     - +0.082 (flow)
     - 0 (flow)
     - +0.043 at the fast corner (flow)
     - 0
     - not run
     - 36,373
     - 59.7%
     - :doc:`r10_closure`
   * - r10d, trial
     - r10c with clock gates moved to their registers
     - stopped after global route
     - -1.329 at global route (flow)
     - -599.5 (flow)
     - -0.030 at the slow corner (flow)
     - not recorded
     - not reached
     - 36,839 at global route
     - 60.5%
     - :doc:`r10_closure`
   * - r10e, the final state of run r10
     - 01c5c49
     - routed, ECO, GDS, views, full sign-off and own checks on a copy of the build
     - +0.439, +0.091 in ``shift`` (sign-off)
     - 0 (sign-off)
     - +0.066 at the fast corner (sign-off)
     - 0
     - 0 (kit deck), 0 router markers
     - 36,481
     - 59.8%
     - :doc:`r10_closure`, :doc:`r10_rtl_stages`
   * - r11, release 1.0 from a clean checkout
     - 00f1e32
     - routed, ECO, GDS, views, full sign-off, own checks, ``--release``
     - +0.439, +0.091 in ``shift`` (sign-off)
     - 0 (sign-off)
     - +0.066 at the fast corner (sign-off)
     - 0
     - 0 (kit deck), 0 router markers
     - 36,481
     - 59.8%
     - :doc:`r11_release`
   * - r12a, trial
     - 861b52d, clone stage keeping loads on loops through their source
     - clone stage, ``rtl`` alone
     - not timed
     - not timed
     - not timed
     - not run
     - not reached
     - 108 copies
     - not recorded
     - :doc:`r12_rtl_clones`
   * - r12b, trial
     - 861b52d, clone stage copying datapath and select registers only
     - global route, ``rtl`` alone on the clone stage
     - -0.116 at global route (flow, on the reset bypass bound), +0.31 on ``clk_core``
     - -3.211 (flow)
     - +0.016 at the fast corner (flow)
     - 0
     - not reached
     - 36,289 at global route
     - 59.7%
     - :doc:`r12_rtl_clones`
   * - r12c, trial
     - r12b with the ECO in two rounds, chain buffers upsized for short SRAM leads
     - routed, ECO, GDS, views
     - -0.103 (flow, on the reset bypass bound)
     - -2.613 (flow)
     - +0.052 at the fast corner (flow)
     - 0
     - 0 router markers
     - 36,465
     - 59.8%
     - :doc:`r12_release`
   * - r12, release 1.0.1 from a clean checkout
     - b8b3262
     - routed, ECO, GDS, views, full sign-off, own checks, ``--release``
     - +0.781, +0.281 in ``shift`` (sign-off)
     - 0 (sign-off)
     - +0.047 at the fast corner (sign-off)
     - 0
     - 0 (kit deck), 0 router markers
     - 36,465
     - 59.8%
     - :doc:`r12_release`, :doc:`r12_rtl_clones`
   * - r13a, trial
     - 212e252 with the delay buffer's read hold, the smaller tree cells and the ECO's skew trim
     - routed, ECO, GDS, views, full sign-off on a copy of the build
     - +0.710, +0.195 in ``shift`` (sign-off)
     - 0 (sign-off)
     - +0.049 at the fast corner (sign-off)
     - 0
     - 0 (kit deck), 0 router markers
     - 35,875
     - 59.0%
     - :doc:`r13_clock_power`
   * - r13b, trial
     - r13a with the read-path margin in the flow SDC and the tree's fanout held to 8
     - routed, ECO, GDS, views
     - +0.128 (flow, read-path margin included)
     - 0 (flow)
     - +0.035 at the fast corner (flow)
     - 0
     - 0 router markers
     - 36,149
     - 59.1%
     - :doc:`r13_clock_power`
   * - r13, release 1.1 from a clean checkout
     - 9568344
     - routed, ECO, GDS, views, full sign-off, own checks, ``--release``
     - +0.950, +0.138 in ``shift`` (sign-off)
     - 0 (sign-off)
     - +0.056 at the fast corner (sign-off)
     - 0
     - 0 (kit deck), 0 router markers
     - 36,149
     - 59.1%
     - :doc:`r13_release`, :doc:`r13_clock_power`
   * - r14a, trial
     - d64a68c, spare cells and ``ID`` straps
     - routed, ECO, GDS, views, sign-off timing, clocks, electrical and power, own checks
     - +0.882, +0.129 in ``shift`` (sign-off)
     - 0 (sign-off)
     - +0.045 at the fast corner (sign-off)
     - 0
     - 0 router markers; one antenna violation (found by the sign-off of trial r14r1)
     - 35,864
     - 59.0%
     - :doc:`r14_flow`
   * - r14b to r14e, trials
     - the ECO's antenna upsizing, a third round, the lead guard band in every round, smaller chain buffers from the pin
     - ECO, GDS, views
     - +0.011 to +0.057 (flow)
     - 0 (flow)
     - +0.035 to +0.038 at the fast corner (flow)
     - 0
     - 0 router markers, no antenna violation; one SRAM lead of 0.501 to 0.506 ns in each
     - 35,834 to 35,885
     - 59.0%
     - :doc:`r14_flow`
   * - r14f, trial
     - 545ecbf, the smaller chain buffer that brings a lead nearest the target
     - ECO, GDS, views
     - +0.069 (flow)
     - 0 (flow)
     - +0.034 at the fast corner (flow)
     - 0
     - 0 router markers, no antenna violation
     - 35,858
     - 59.0%
     - :doc:`r14_flow`
   * - r14, release 1.2 from a clean checkout
     - c0b1e82 (stages to routing from 7caf513, the ECO from 545ecbf, with the same inputs)
     - routed, ECO, GDS, views, full sign-off, own checks, ``--release``
     - +0.851, +0.193 in ``shift`` (sign-off)
     - 0 (sign-off)
     - +0.055 at the fast corner (sign-off)
     - 0
     - 0 (kit deck with extra rules), 0 router markers
     - 35,858
     - 59.0%
     - :doc:`r14_release`, :doc:`r14_flow`
   * - r14r1, ECO rehearsal, trial
     - 2a41b12, on the final database of trial r14a
     - metal-only ECO, GDS, views, full sign-off of the ECO build
     - +0.882, +0.129 in ``shift`` (sign-off)
     - 0 (sign-off)
     - +0.045 at the fast corner (sign-off)
     - 0
     - 0 (kit deck), 0 router markers
     - 35,864
     - 59.0%
     - :doc:`eco_rehearsal`
   * - r14r, ECO rehearsal
     - c0b1e82, on the final database of run r14
     - metal-only ECO, GDS, views, full sign-off of the ECO build
     - +0.851, +0.194 in ``shift`` (sign-off)
     - 0 (sign-off)
     - +0.058 at the fast corner (sign-off)
     - 0
     - 0 (kit deck with extra rules), 0 router markers
     - 35,858
     - 59.0%
     - :doc:`eco_rehearsal`
   * - r15a, trial
     - b322e83 with a first form of the register-class table (the estimate builder's datapath registers added), in the working build from the clone stage on
     - routed, ECO, final; ``rtl`` and ``equiv`` of the sign-off
     - +0.069 (flow)
     - 0 (flow)
     - +0.044 at the fast corner (flow)
     - 0
     - 0 router markers
     - 35,910
     - 59.0%
     - :doc:`r15_release`
   * - r15, release 1.2.1 from a clean checkout
     - aa0ff64 (flow), 97c0b46 (views), with the same stage inputs
     - routed, ECO, GDS, views, full sign-off, own checks, ``--release``
     - +0.855, +0.188 in ``shift`` (sign-off)
     - 0 (sign-off)
     - +0.062 at the fast corner (sign-off)
     - 0
     - 0 (kit deck with extra rules), 0 router markers
     - 35,910
     - 59.0%
     - :doc:`r15_release`
   * - r15r, ECO rehearsal
     - 97c0b46, on the final database of run r15
     - metal-only ECO, GDS, views, full sign-off of the ECO build
     - +0.855, +0.189 in ``shift`` (sign-off)
     - 0 (sign-off)
     - +0.063 at the fast corner (sign-off)
     - 0
     - 0 (kit deck with extra rules), 0 router markers
     - 35,910
     - 59.0%
     - :doc:`eco_rehearsal`
   * - r16a, fill trials
     - d250605 and its working changes, on the final GDS and database of run r15
     - fill, density deck, ``make fill-bound``; sign-off DRC and LVS of trials 1 and 5
     - +0.839 (sign-off figure of r15 plus the fill's effect, trial 5)
     - 0 (flow)
     - +0.064 at the fast corner (bound, trial 5)
     - 0
     - 0 on the filled GDS (trial 5, density configuration); trial 1: 255 filler space markers
     - 35,910
     - 59.0%
     - :doc:`r16a_fill_trials`
   * - r16, release 1.3 from a clean checkout
     - 126591d (flow), a9b0435 (views), the stages of run r15 and the fill stage
     - routed, ECO, GDS, fill, views, full sign-off, density configuration, fill bound, own checks, ``--release``
     - +0.855, +0.188 in ``shift`` (sign-off); +0.839, +0.167 with the fill at its bound
     - 0 (sign-off)
     - +0.062 at the fast corner (sign-off), +0.064 at the bound
     - 0
     - 0 on the filled GDS (kit deck with extra rules), 0 router markers; density: only the chip's TM2.c open
     - 35,910
     - 59.0%
     - :doc:`r16_release`
   * - r16r, ECO rehearsal
     - d1234c7, on the final database of run r16
     - metal-only ECO, GDS, fill, views, full sign-off of the ECO build, density configuration
     - +0.855, +0.189 in ``shift`` (sign-off)
     - 0 (sign-off)
     - +0.063 at the fast corner (sign-off)
     - 0
     - 0 on the refilled GDS (kit deck with extra rules), 0 router markers; density: only the chip's TM2.c open
     - 35,910
     - 59.0%
     - :doc:`eco_rehearsal`

   * - r17, release 1.3.1 from a clean checkout
     - 8d48ca4 (flow), 468b5a2 (views); the stages of run r16, with the GDS and views written without time stamps
     - routed, ECO, GDS, fill, views, full sign-off, density configuration, fill bound, own checks with current density, ``--release``
     - +0.855, +0.188 in ``shift`` (sign-off); +0.839, +0.167 with the fill at its bound
     - 0 (sign-off)
     - +0.062 at the fast corner (sign-off), +0.064 at the bound
     - 0
     - 0 on the filled GDS (kit deck with extra rules), 0 router markers; density: only the chip's TM2.c open; current density at most 0.284 of the kit's limit
     - 35,910
     - 59.0%
     - :doc:`r17_release`

   * - r18t, trial of the clock rule and the repair under the bound, working checkout
     - 8402cd4 (flow)
     - routed, ECO, GDS, fill, views, full sign-off (views and records not renewed), crosstalk bound, own checks
     - +1.121, +0.443 in ``shift`` (sign-off); under the bound +0.236 and +0.179 without the clock share
     - 0 (sign-off)
     - +0.052 at the fast corner (sign-off); with the clock share -0.26 at the slow corner under the bound
     - 0
     - 0 on the filled GDS
     - 35,981
     - 59.0%
     - :doc:`r18_release` (section Verdict)
   * - r18, release 1.4 from a clean checkout
     - b7118ae (flow), 2d91c17 (views); clock nets at twice the least spacing, repair under the crosstalk bound, fast extraction corrected, scan description and shift views
     - routed, ECO, GDS, fill (again at d968a67), views, full sign-off, crosstalk bound, density configuration, fill bound, own checks, rehearsal, ``--release`` (SIGNOFF PASS, 31 checks, at 2fa8921)
     - +1.140, +0.526 in ``shift`` (sign-off); +1.135, +0.495 with the fill at its bound; +0.064, +0.099 under the crosstalk bound with the fill
     - 0 (sign-off)
     - +0.110 at the fast corner (sign-off), +0.113 with the fill at its bound, +0.013 under the crosstalk bound with the fill
     - 0
     - 0 on the filled GDS (kit deck with extra rules), 0 router markers
     - 36,900
     - 59.6%
     - :doc:`r18_release`
   * - r18r, metal-only rehearsal on the 1.4 base
     - d968a67
     - ECO, GDS, fill, views, ECO sign-off with ``--record``, clock check on the ECO database
     - +1.139, +0.526 in ``shift`` (sign-off)
     - 0 (sign-off)
     - +0.110 at the fast corner (sign-off)
     - 0
     - 0 on the refilled GDS (kit deck with extra rules), 0 router markers; 0 cells added, removed, resized or moved
     - 36,900
     - 59.6%
     - :doc:`r18_release` (section Metal-only rehearsal)
   * - r18h, trial of the repair under the bound at the typical corner, on a copy of run r18's build
     - 3cd2522 (RTL), flow of its record, three ECO rounds
     - ECO, GDS, fill, sign-off timing checks, crosstalk bound
     - +1.137, +0.544 in ``shift`` (sign-off); +0.046 and +0.014 under the crosstalk bound with the fill
     - 0 (sign-off)
     - +0.115 at the fast corner (sign-off), +0.011 under the crosstalk bound with the fill (flow timing); sign-off ``electrical`` failed on one SRAM pin's slew
     - not run again (global route is run r18's)
     - 0 router markers
     - 36,947
     - 59.6%
     - :doc:`r18h_typical_hold`
   * - r18i, the same with four ECO rounds
     - 3cd2522 (RTL), flow of its record
     - ECO, GDS, fill, sign-off timing checks, crosstalk bound, own checks ``latency``, ``loads``, ``clocks`` and ``fill``
     - +1.136, +0.552 in ``shift`` (sign-off); +0.178 and +0.091 under the crosstalk bound with the fill
     - 0 (sign-off)
     - +0.093 at the fast corner (sign-off), +0.017 under the crosstalk bound with the fill (flow timing), +0.027 judged
     - not run again (global route is run r18's)
     - 0 router markers
     - 36,965
     - 59.6%
     - :doc:`r18h_typical_hold`
   * - r19a, trial of the memory test's RTL in the working checkout
     - 5147873 to 3281eec
     - global route, then detailed route, ECO started on the RTL of 8266918 and stopped
     - -0.468 (global route), -0.238 (routed, flow SDC)
     - -47.8 (global route)
     - +0.029 (-0.016), routed
     - 0
     - 0 router markers
     - 38,551 (global route)
     - 59.3% (global route)
     - :doc:`r19_release` (section Trials)
   * - r19, release 1.5
     - 095daee
     - sign-off with ``--record``, crosstalk bound, own checks, release sign-off
     - +1.502, +0.094 in ``shift`` (sign-off); +0.001 and -0.452 under the crosstalk bound with the fill (flow timing)
     - 0 (sign-off)
     - +0.092 at the fast corner (sign-off), +0.033 under the crosstalk bound with the fill
     - 0
     - 0 on the filled GDS (kit deck with extra rules), 0 router markers
     - 40,395
     - 60.5%
     - :doc:`r19_release`
   * - r19b, reset tree margin of 0.5 ns for repair
     - 178c7d0
     - global route, stopped by the router (GRT-0183)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - :doc:`r19_release` (section Shift setup)
   * - r19c, r19b with the repaired netlist routed again whole
     - 178c7d0, with the repaired netlist routed whole (a change kept out of main)
     - detailed route, stopped before the ECO
     - -1.305 (routed, flow SDC with the reset tree margin)
     - -3.1
     - +0.113 (+0.006)
     - 0
     - not run
     - not counted
     - not counted
     - :doc:`r19_release` (section Shift setup)
   * - r19r, metal-only rehearsal on the 1.5 base
     - 82ceb01
     - ECO, GDS, fill, views, ECO sign-off with ``--record``, clock check on the ECO database
     - sign-off ``slack`` passed
     - 0 (sign-off)
     - sign-off ``slack`` passed
     - 0
     - 0 on the refilled GDS (kit deck with extra rules); ``frozen`` with no change; ``coverage`` and ``mutants`` failed on the memory-test bench's plusargs
     - 40,395 base
     - 60.5%
     - :doc:`r19_release` (section Metal-only rehearsal)
   * - r20, release 1.6
     - 7ec37bc
     - sign-off with ``--record``, crosstalk bound, own checks, release sign-off
     - +1.467, +0.114 in ``shift`` (sign-off); -0.028 and -0.639 under the crosstalk bound with the fill (flow timing)
     - 0 (sign-off)
     - +0.111 at the fast corner (sign-off), +0.041 under the crosstalk bound with the fill
     - 0
     - 0 on the filled GDS (kit deck with extra rules), 0 router markers
     - 40,479
     - 60.5%
     - :doc:`r20_release`
   * - r20t, reset trunks on the clock layers, from run r20's timing database
     - 3c0c503 (branch r20t, kept out of main)
     - detailed route
     - -0.093 (routed, flow SDC), reset pins' bound -0.08 where run r20 read -0.19
     - -1.1
     - +0.075 (+0.007)
     - 0
     - 0 router markers
     - 39,023
     - 59.5%
     - :doc:`r20_release` (section Shift setup)
   * - r21, reset trunks on the clock layers
     - 3c76618
     - ECO's first round, stopped (hold repair under the bound inserted 5 buffers and ended at -0.068 ns)
     - -0.322 under the crosstalk bound (ECO round 1)
     - not counted
     - -0.068 (-0.048) under the crosstalk bound
     - 0
     - 0 router markers
     - not counted
     - not counted
     - :doc:`r20_release` (section Shift setup)
   * - r20f, Metal2 filler shapes 0.45 um apart, on run r20's final database
     - e3c51fb (branch filltrial, kept out of main)
     - fill, density windows
     - not run
     - not run
     - not run
     - not run
     - not run
     - 40,479 (run r20)
     - 60.5%
     - :doc:`r20_release` (section Fill and density)
   * - r22, release 1.6.1: release 1.5's layout built again, with the metal-only change ``eco/axi_handshake``
     - 82ceb01 for the frozen design's build; 59ddc35 for the change
     - base build, change, sign-off of both with ``--record``, crosstalk bound, fill bound, own checks, density configuration
     - +1.499, +0.095 in ``shift`` (hand-off sign-off); -0.016 and -0.485 under the crosstalk bound with the fill (flow timing)
     - 0 (sign-off)
     - +0.091 at the fast corner (hand-off sign-off), +0.034 under the crosstalk bound with the fill
     - 0
     - 0 on the filled GDS (kit deck with extra rules), 0 router markers; base views equal to run r19's
     - 40,395
     - 60.5%
     - :doc:`r22_release`
   * - r22a, first build of the change
     - 154f532
     - ECO stage, stopped by its driver check on a port net
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 40,395 base
     - 60.5%
     - :doc:`r22_release` (section The build)
   * - r22b, second build of the change, valids read at the ports
     - 0ba569a
     - ECO, GDS, fill, views, ECO sign-off with ``--record``
     - +0.095 in ``shift`` (sign-off)
     - 0 (sign-off)
     - +0.091 at the fast corner (sign-off)
     - 0
     - 0 on the filled GDS; ``electrical`` failed (fanout 9 of ``request``, two ports meeting logic)
     - 40,395
     - 60.5%
     - :doc:`r22_release` (section The build)
   * - r22c, third build of the change, one more inverter for ``request``
     - 63ea51a
     - ECO stage, stopped on a new antenna violation (Metal4, 207 against 200)
     - -0.019 (flow SDC)
     - not counted
     - +0.078 at the fast corner (flow SDC)
     - 0
     - 0 router markers
     - 40,395
     - 60.5%
     - :doc:`r22_release` (section The build)
   * - r23, release 1.6.2: the change of release 1.6.1 routed around the frozen layout's wires
     - 7792657 (frozen design's flow files of 82ceb01)
     - change, its sign-off, crosstalk bound, fill bound, own checks, density configuration; ``make signoff`` from a clean checkout
     - +1.502, +0.094 in ``shift`` (hand-off sign-off); -0.013 and -0.486 under the crosstalk bound with the fill (flow timing)
     - 0 (sign-off)
     - +0.092 at the fast corner (hand-off sign-off), +0.034 under the crosstalk bound with the fill
     - 0
     - 0 on the filled GDS (kit deck with extra rules), 0 router markers; 37 nets rerouted (run r22: 612)
     - 40,395
     - 60.5%
     - :doc:`r23_release`
   * - r23a, change routed alone, clock wires held at their true width
     - trial before 8fd97d2
     - ECO stage, stopped by hand after 60 passes with 4 violations on held wires at the change's pins
     - not reached
     - not reached
     - not reached
     - not reached
     - 4 router markers
     - 40,395
     - 60.5%
     - :doc:`r23_release` (section The change's routing)
   * - r23b, as r23a with rounds that free blocking nets
     - trial before 8fd97d2
     - ECO, GDS, fill, views
     - -0.011 (flow SDC)
     - not counted
     - +0.079 at the fast corner (flow SDC)
     - 0
     - 0 router markers; new wires beside clock wires on Metal2 to Metal5 (``make clock-spacing``)
     - 40,395
     - 60.5%
     - :doc:`r23_release` (section The change's routing)
   * - r23c, clock wires held wider by their rule
     - trial before 8fd97d2
     - ECO stage, stopped: a clock leaf net blocked the spares' pins
     - not reached
     - not reached
     - not reached
     - not reached
     - 9 router markers in round 1
     - 40,395
     - 60.5%
     - :doc:`r23_release` (section The change's routing)
   * - r23d, blocking clock net at true width on every layer
     - trial before 8fd97d2
     - ECO, GDS, fill, views
     - -0.011 (flow SDC)
     - not counted
     - +0.079 at the fast corner (flow SDC)
     - 0
     - 0 router markers; 1.2 um of Metal3 clock wire beside a new wire
     - 40,395
     - 60.5%
     - :doc:`r23_release` (section The change's routing)
