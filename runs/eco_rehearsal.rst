==================================
ECO rehearsal on the 1.2 base
==================================

The rehearsal makes the trial change of ``eco/rehearsal`` as a metal-only ECO and signs off the result against its start.
The change sets the ``ID`` version to 2 and raises ``IRQ_STATUS.MARKER_ERROR`` for the first malformed RE of a transmission only.
Its RTL form is ``eco/rehearsal/rtl.patch``, which make applies to a copy of ``rtl/ceq_regfile.sv`` for the ECO's synthesis and sign-off, and the bench checks the changed design with ``+version=2``.
The base was the final database and parasitics of a build of the release 1.2 flow with spare cells, made from a working copy before that flow was committed, and copied into ``build/ceq``.
The ECO stage of commit 2a41b12 ran with three threads, and ``signoff run signoff/ceq_eco.toml -j 3`` judged the result.
This was a trial, and nothing of it is released.

The change on the layout
========================

ID bits 8 and 9 each trade their tie-high and tie-low cells, so the version field reads 2.
The ``marker_reported`` register is a spare scan flop of the register file's cluster, which already sits on the ``clk_core`` tree, on the core reset and in its scan chain.
Its next state is NOR(NOR(``marker_reported``, ``marker_error``), ``transmission_done``).
The set term NOR(!``marker_error``, ``marker_reported``) goes through a spare inverter to the NAND that forms ``irq_status[1]``'s next state, in place of the !``marker_error`` that it read.
``transmission_done`` is taken where ``irq_status[0]``'s next state reads it, at the end of the buffer chain from ``out_last``, 60 um away, rather than at the register on the east edge, 985 um away.

.. list-table:: Spares used (distance between cell centres, to the nearest pin for a net that the spare reads)
   :header-rows: 1

   * - net
     - spare
     - at (um)
     - distances (um)
   * - ``u_regfile.marker_set``
     - ``spare_regfile_nor2_2``
     - 964.32, 1030.05
     - 15.8 to !``marker_error``, 5.9 to ``marker_reported``, 12.7 to ``marker_set_n``
   * - ``u_regfile.marker_set_n``
     - ``spare_regfile_inv_0``
     - 973.20, 1026.27
     - 12.7 to ``marker_set``, 28.5 to the NAND of ``irq_status[1]``
   * - ``u_regfile.marker_seen_n``
     - ``spare_regfile_nor2_1``
     - 960.48, 1030.05
     - 5.5 to ``marker_reported``, 103.9 to ``marker_error``, 5.8 to ``marker_reported_next``
   * - ``u_regfile.marker_reported_next``
     - ``spare_regfile_nor2_3``
     - 966.24, 1030.05
     - 5.8 to ``marker_seen_n``, 60.0 to ``transmission_done``, 7.9 to ``marker_reported``
   * - ``u_regfile.marker_reported``
     - ``spare_regfile_sdfrbpq_2``
     - 962.16, 1026.27
     - 5.9, 5.5 and 7.9 to the three NOR gates

The description changed 14 nets: the five new ones, the four ID strap nets, ``marker_error``, !``marker_error``, ``transmission_done`` and two tie nets of the cluster.
The router rewrote the wires of 96 nets in all, and sign-off's ``frozen`` counts 112 rerouted.
The others are clock nets and their neighbours far from the change.
Read back from the final database, the clock nets' wires break their non-default rules' wider spacing in about 300 places beside Metal1 pins and rails (``Number of violations = 315`` after the router's first pass), which the kit's deck passes, and the router clears them by rerouting.
It ended with no violation after five passes.
Taking the rules off for the run stops this, but the router then writes every such net back at the default width, so the ECO keeps them.

Sign-off
========

``frozen`` kept base layers, ports, pins, pin order, outline and clock tree, with ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` all 0 and ``nets_rerouted`` 112.
``rtl`` passed against the patched RTL, ``equiv`` against its synthesis, and the bench and gate simulation passed with ``+version=2``.
DRC, LVS, routing, electrical, clocks, power and IR drop passed as well, 28 checks in all.

.. list-table:: Sign-off slack (ns) of the base and of the ECO build
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup, ``func``, slow corner
     - +0.882
     - +0.882
   * - setup, ``shift``, slow corner
     - +0.129
     - +0.129
   * - hold, slow, typical and fast corners
     - +0.191, +0.094, +0.045
     - +0.191, +0.093, +0.045
   * - ``clk_core`` register skew
     - 0.232
     - 0.232

.. list-table:: Worst paths through the changed nets, flow SDC, extracted (ns)
   :header-rows: 1

   * - net
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``marker_error``
     - 7.010
     - 7.022
     - 0.150
     - 0.148
   * - !``marker_error``
     - 8.147
     - 7.995
     - 0.331
     - 0.373
   * - ``transmission_done``
     - 7.855
     - 7.755
     - 0.346
     - 0.360
   * - ``u_regfile.marker_reported``
     -
     - 8.659
     -
     - 0.186
   * - ``u_regfile.marker_reported_next``
     -
     - 7.805
     -
     - 0.254

The verdict was **SIGNOFF FAIL** on ``antenna`` alone.
The failing net, ``net20753`` (Metal2 at ``_41765_/A``, ratio 285.23 against 200), breaks the rule in the base as well, and the base's own final antenna report lists it.
The ECO stage counted one violating net before and after, and none new.
A metal-only change cannot add the diode that it needs.
Rerouting it with jumpers in the ECO stopped the router with DRT-1231 on ``_41714_/A2``, one of its pins, so the repair is left to the base flow.
``lock`` read N/A because the trial ran outside the project's folder, and passes from the project root.
``record`` read N/A because this first run wrote the ECO's figures with ``--record``, and they were not committed.

A first run rewired the wrong gate
==================================

The first run took the input of the inverter of ``marker_error`` that feeds ``irq_status[1]``'s NAND as the gate to change.
That inverter also feeds the ``MARKER_ERRORS`` count, so bit 0 of the count took the set term in place of ``marker_error``.
``equiv`` failed on it: "1 of 3199 registers' next states differ from the synthesised netlist: u_regfile.marker_errors[0]".
``rtl`` passed, with 390 compare points left to random cycles, and gate simulation passed with ``+version=2``, so neither the random runs nor the bench saw the count go wrong.
In the base netlist that inverter feeds bit 0's next state only in the cycle of a ``MARKER_ERRORS`` write, so the count went wrong only where such a write meets a malformed RE after the first of a transmission, and it then left 0 in place of 1.
No write of the bench met a malformed RE, and the reads after a transmission's second malformed RE passed.
The markers case now has writes that meet the first two malformed REs of a transmission, and a register file with this fault fails it (*sweetpea-ceq verification*, section Cases and runs).
A fan-in query now searches only the cells that drive its pin alone, and the stage's report lists the registers that each rewired base input reaches.
In the second run that list is ``irq_status[1]`` alone.

Run times
=========

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis of the patched RTL
     - 49 s
   * - metal-only ECO, routing and extraction (three threads)
     - 285 s
   * - GDS
     - 2 s
   * - views
     - 33 s
   * - sign-off, ``-j 3`` on three cores
     - 17.5 min (23.5 min in the first run)

The project's own checks were not run on the ECO build.
