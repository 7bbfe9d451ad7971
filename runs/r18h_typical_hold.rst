=====================================================================
Trials r18h and r18i: hold under the crosstalk bound at every corner
=====================================================================

Release 1.4 met every target under the crosstalk bound as judged, but in the flow's own timing its ECO had repaired hold under the bound to exactly 0.000 ns at the fast corner and not at all at the typical one, which read -0.002 ns (``runs/r18_si_bound.txt``).
The judged margins of +0.013 and +0.018 ns came from the sign-off command's older cell Liberty, which reads more hold than the kit's (*sweetpea-ceq design plan*, section Parasitics).
Both trials ran the ECO and the stages after it again on a copy of run r18's build, with the flow of this record, so the RTL, the placement, the clock tree and the route are run r18's.
Each used three cores and ``THREADS`` = 3 for the stages that it ran, set after the Makefile had taken its stage hashes, so that the stages before the ECO stayed up to date.

Cause
=====

Three things held the figure at zero.

* The worst hold under the bound, at both the typical and the fast corner, was one scan input, ``u_time_interpolator.product_i[21]$_DFF_P_/SCD``, which read +0.007 ns slow, -0.002 ns typical and 0.000 ns fast.
  The flow SDC gives the clock pins of the read-path registers (``u_time_interpolator.product_*``, ``h_i_copy*``, ``h_q_copy*``, 373 cells) a setup uncertainty of their own, and a pin's uncertainty takes the place of its clock's for hold too.
  The ECO therefore timed those registers with no hold uncertainty, repaired them to its 0.05 ns margin, and the sign-off SDCs' 0.05 ns took exactly that back.
  On run r18's final layout the ECO's session read that endpoint at +0.0502 ns fast and the sign-off SDC at +0.0002 ns, with the same arrival (0.913 ns) and the same capture clock (0.955 ns).
  With ``set_clock_uncertainty -hold 0.05`` on those pins the ECO's session read +0.0002 ns too.
* The ECO loaded only the slow and fast corners, and the typical corner's hold was the lowest of the three on that endpoint.
* The rerouting after the last round's repair is seen by no round: in run r18 it took the worst hold of the other endpoints from +0.050 to +0.035 ns at the fast corner.
  Under the bound the fill moved hold by 0.000 to +0.001 ns in run r18.

Fix
===

* ``flow/eco.tcl`` sets up its own session with the typical corner beside the slow and fast ones, and reads the typical extraction.
  The corner has to exist before ``set_layer_rc``, because a corner added after the session's wire models stopped setup repair on an assertion in the wire estimates (``est::EstimateParasitics::setLayerRC``).
  Before the repair under the bound it sets the clocks' 0.05 ns of hold uncertainty back on the read-path registers' clock pins, and its log lines FLW 122 and FLW 123 print the typical corner too.
* ``flow/extract_stage.tcl`` writes the typical corner at the rules' nominal values, with its coupling doubled as well, and the ECO stage extracts the routed database again for its first round (``build/ceq/5_eco0``), since the route stage writes no typical corner.
* ``flow/settings.mk`` names the typical Liberty (``TYP_STDCELL_LIB``, ``TYP_SRAM_LIBS``, ECO settings only), keeps ``HOLD_MARGIN`` at 0.05 ns with its derivation, and raises ``ECO_ROUNDS`` from 3 to 4 (below).
* ``make si-bound`` gathered its ``bound`` figures from ``bound_*_*.txt``, which also takes ``bound_fill``'s files, and the later file won, so the ``bound`` column showed the figure with the fill at the fast corner.
  Run r18's table is right all the same, since both figures were 0.000 ns there.
  The target now names each corner's files.

Trial r18h, three rounds
========================

The rounds read, under the bound, before and after their repair:

.. code-block:: text

   [INFO FLW-0122] under the crosstalk bound: setup -1.355 ns at the slow corner, hold -0.358 ns slow, -0.225 ns typical and -0.163 ns fast
   [INFO FLW-0123] after repair under the bound: setup 0.101 ns at the slow corner, hold 0.060 ns slow, 0.051 ns typical and 0.050 ns fast
   [INFO FLW-0122] under the crosstalk bound: setup -0.055 ns at the slow corner, hold -0.140 ns slow, -0.068 ns typical and -0.017 ns fast
   [INFO FLW-0123] after repair under the bound: setup 0.022 ns at the slow corner, hold 0.051 ns slow, 0.053 ns typical and 0.050 ns fast
   [INFO FLW-0122] under the crosstalk bound: setup -0.069 ns at the slow corner, hold -0.079 ns slow, -0.014 ns typical and -0.002 ns fast
   [INFO FLW-0123] after repair under the bound: setup 0.034 ns at the slow corner, hold 0.058 ns slow, 0.050 ns typical and 0.050 ns fast

The first round's trim and its reading of the slow and fast corners equal run r18's, so the rounds part only at its repair.
``make si-bound`` met every target, in the flow's timing too, and the worst hold at the fast corner was a scan input of the combiner whose capture clock runs through a trim buffer of the third round, timed on estimates until it was routed.

``signoff run signoff/ceq.toml --only timing`` on the same layout failed ``electrical`` at the slow corner in both modes:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_history.bank[0].memory.macro/A_DIN[31] 0.6123 ns (at most 0.5952)

The net into that pin kept its driver and its pins, but the third round's rerouting took it from 0.0467 to 0.0636 pF in the flow's slow extraction.
A trim buffer and an SRAM chain stage of that round had been placed near its two ends.
The ECO checks SRAM pins at the start of each round, so nothing saw it.

Trial r18i, four rounds
=======================

With ``ECO_ROUNDS`` = 4 the first three rounds repeated trial r18h's to the figure, and the fourth read:

.. code-block:: text

   [INFO FLW-0054] 1 SRAM pins over their limits get a buffer
   [INFO FLW-0122] under the crosstalk bound: setup -0.067 ns at the slow corner, hold -0.039 ns slow, -0.017 ns typical and 0.018 ns fast
   [INFO FLW-0123] after repair under the bound: setup 0.044 ns at the slow corner, hold 0.067 ns slow, 0.052 ns typical and 0.050 ns fast
   [INFO FLW-0052] 119 nets routed again

The buffer took the net into ``A_DIN[31]`` to 0.0413 pF, and ``signoff run signoff/ceq.toml --only timing`` passed all eight of its checks, ``electrical`` with 19 of 19 items.
The fourth round changed no SRAM chain, and its trim resized 42 buffers and added 4.

Figures
=======

``make si-bound`` of trial r18i, judged on that trial's own sign-off timing:

.. code-block:: text

   corner mode   figure     nominal    bound    +fill   effect sign-off   judged  target
   fast   func   hold_ns      0.083    0.021    0.017   -0.066    0.093    0.027  >= 0.0: PASS
   fast   shift  hold_ns      0.083    0.021    0.017   -0.066    0.093    0.027  >= 0.0: PASS
   slow   func   hold_ns      0.293    0.067    0.072   -0.221    0.315    0.094  >= 0.0: PASS
   slow   func   setup_ns     1.119    0.193    0.178   -0.941    1.136    0.195  >= 0.0: PASS
   slow   shift  hold_ns      0.293    0.067    0.072   -0.221    0.315    0.094  >= 0.0: PASS
   slow   shift  setup_ns     0.519    0.125    0.091   -0.428    0.552    0.124  >= 0.0: PASS
   typ    func   hold_ns      0.161    0.048    0.041   -0.120    0.176    0.056  >= 0.0: PASS
   typ    shift  hold_ns      0.161    0.048    0.041   -0.120    0.176    0.056  >= 0.0: PASS
   8 passed, 0 failed

.. list-table:: Under the crosstalk bound with the fill, flow timing and judged (sign-off figure plus the bound's effect)
   :header-rows: 1

   * - figure
     - run r18
     - trial r18h
     - trial r18i
   * - hold, fast
     - 0.000, judged +0.013 ns
     - +0.011, judged +0.025 ns
     - +0.017, judged +0.027 ns
   * - hold, typical
     - -0.002, judged +0.018 ns
     - +0.039, judged +0.058 ns
     - +0.041, judged +0.056 ns
   * - hold, slow
     - +0.008, judged +0.037 ns
     - +0.059, judged +0.084 ns
     - +0.072, judged +0.094 ns
   * - setup, slow, ``func``
     - +0.047, judged +0.064 ns
     - +0.046, judged +0.063 ns
     - +0.178, judged +0.195 ns
   * - setup, slow, ``shift``
     - +0.011, judged +0.099 ns
     - +0.014, judged +0.100 ns
     - +0.091, judged +0.124 ns
   * - sign-off hold, slow, typical, fast
     - +0.335, +0.193, +0.110 ns
     - +0.372, +0.213, +0.115 ns
     - +0.315, +0.176, +0.093 ns
   * - sign-off setup, ``func`` and ``shift``
     - +1.140, +0.526 ns
     - +1.137, +0.544 ns
     - +1.136, +0.552 ns
   * - sign-off ``electrical``
     - pass
     - 1 SRAM pin over its slew limit
     - pass
   * - hold buffers of the ECO, by round
     - 788, 93, 59
     - 820, 110, 58
     - 820, 110, 58, 16
   * - cells routed
     - 36,900
     - 36,947
     - 36,965
   * - ECO stage
     - 1,766 s at 8 threads
     - 4,081 s at 3 threads
     - 4,870 s at 3 threads

Without the fill, the flow read hold under the bound at +0.021 ns fast, +0.048 ns typical and +0.067 ns slow in trial r18i.
The clock check under the bound passed 12 of 12 items without and with the fill (``clk_core`` skew 0.153 ns, SRAM leads 0.356 to 0.448 ns without the fill), and the own checks ``latency``, ``loads``, ``clocks`` and ``fill`` passed on trial r18i's final layout with its sign-off parasitics (worst read-path stage 1.106 ns, stage 1).

The nominal hold fell in trial r18i (sign-off +0.093 ns at the fast corner against +0.110 ns), since the fourth round's trim resized 42 clock buffers.
It stays above the target of 0, as does every figure under the bound.

Not run or not judged
=====================

* Only the timing checks of the sign-off command ran on the trials' layouts. DRC, LVS, antennas, power, IR drop and the rest did not, and neither did ``make views``, ``make fill-bound``, the density configuration or the own checks ``scan_shift``, ``fourstate``, ``reads``, ``topmetal2``, ``current`` and ``views``.
* The flow SDC still times the read-path registers' hold without uncertainty in the stages before the ECO, and only the ECO sets it back.
* A fourth round makes it less likely, but does not rule out, that the last round's rerouting takes an SRAM pin over its limit, since no check runs between the ECO stage and the sign-off command.
