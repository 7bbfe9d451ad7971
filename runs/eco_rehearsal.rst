==========================================================================================
Runs r14r1, r14r, r15r and r16r: ECO rehearsal on the 1.2, 1.2.1 and 1.3 bases
==========================================================================================

The rehearsal makes the trial change of ``eco/rehearsal`` as a metal-only ECO and signs off the result against its start.
The change sets the ``ID`` version to 2 and raises ``IRQ_STATUS.MARKER_ERROR`` for the first malformed RE of a transmission only.
Its RTL form is ``eco/rehearsal/rtl.patch``, which make applies to a copy of ``rtl/ceq_regfile.sv`` for the ECO's synthesis and sign-off, and the bench checks the changed design with ``+version=2``.
Run r14r is ``make eco-signoff`` in the checkout of the release run r14, on its final database, at commit c0b1e82 with 8 threads; ``make rehearsal`` repeats it from a clean checkout.
Trial r14r1 made the same change on the database of trial r14a, before the release flow was committed, and its findings are below.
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
In run r14r the router rewrote the wires of 51 nets, the others clock nets near the register file, and ended with no violation.

Sign-off
========

``make eco-signoff`` ran the ECO stage in 164 s, the GDS and the views, and ``signoff run signoff/ceq_eco.toml``.
That first sign-off passed every check but ``record``, since ``runs/signoff.csv`` held no row of the ECO build yet.
``make eco-signoff ECO_SIGNOFF_FLAGS=--record`` then wrote those rows, which are committed, and ended **SIGNOFF PASS** with 30 checks passing and ``record`` not compared.
``frozen`` kept base layers, ports, pins, pin order, outline and clock tree, with ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` all 0 and ``nets_rerouted`` 64.
``rtl`` passed against the patched RTL (2,904 of 3,241 registers' next states proved, 337 of 11,796 compare points on 64 random runs with no difference), ``equiv`` against its synthesis (3,199 of 3,199), and the bench and gate simulation passed with ``+version=2``.
DRC with the kit's extra rules (862 rules), LVS, antenna, routing, electrical, clocks, power and IR drop passed as well.

.. list-table:: Sign-off figures of the base (run r14) and of the ECO build (run r14r)
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup, ``func``, slow corner
     - +0.851
     - +0.851
   * - setup, ``shift``, slow corner
     - +0.193
     - +0.194
   * - hold, slow, typical and fast corners
     - +0.127, +0.104, +0.055
     - +0.124, +0.102, +0.058
   * - ``clk_core`` register skew
     - 0.187
     - 0.187
   * - power on the workload, mW
     - 28.96
     - 28.96

``nets_rerouted`` counts 64, since it also counts nets whose wires moved by a via or a patch.

Trial r14r1
===========

Trial r14r1 used the ECO stage of commit 2a41b12 on the database of trial r14a, copied into ``build/ceq``, with three threads, and ``signoff run signoff/ceq_eco.toml -j 3`` judged it.
The spares and their distances were the ones above, since r14a and r14 place the spares alike.
The router rewrote 96 nets and ``frozen`` counted 112 rerouted.
Read back from the final database, the clock nets' wires break their non-default rules' wider spacing in about 300 places beside Metal1 pins and rails (``Number of violations = 315`` after the router's first pass), which the kit's deck passes, and the router clears them by rerouting.
It ended with no violation after five passes.
Taking the rules off for the run stops this, but the router then writes every such net back at the default width, so the ECO keeps them.
Its verdict was **SIGNOFF FAIL** on ``antenna`` alone, on ``net20753`` of the base (Metal2 at ``_41765_/A``, ratio 285.23 against 200), which the base's own final antenna report also listed.
The ECO stage counted one violating net before and after, and none new, and a metal-only change cannot add the diode that it needs.
The release flow now gives such a gate the next size of its cell (*Runs r14a to r14f*), and r14 has no antenna violation.

.. list-table:: Trial r14r1, sign-off slack (ns) of its base r14a and of the ECO build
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

A first run of r14r1 rewired the wrong gate
===========================================

The first run took the input of the inverter of ``marker_error`` that feeds ``irq_status[1]``'s NAND as the gate to change.
That inverter also feeds the ``MARKER_ERRORS`` count, so bit 0 of the count took the set term in place of ``marker_error``.
``equiv`` failed on it: "1 of 3199 registers' next states differ from the synthesised netlist: u_regfile.marker_errors[0]".
``rtl`` passed, with 390 compare points left to random cycles, and gate simulation passed with ``+version=2``, so neither the random runs nor the bench saw the count go wrong.
In the base netlist that inverter feeds bit 0's next state only in the cycle of a ``MARKER_ERRORS`` write, so the count went wrong only where such a write meets a malformed RE after the first of a transmission, and it then left 0 in place of 1.
No write of the bench met a malformed RE, and the reads after a transmission's second malformed RE passed.
The markers case now has writes that meet the first two malformed REs of a transmission, and a register file with this fault fails it (*sweetpea-ceq verification*, section Cases and runs).
A fan-in query now searches only the cells that drive its pin alone, and the stage's report lists the registers that each rewired base input reaches.
In the later runs that list is ``irq_status[1]`` alone.

Run times
=========

.. list-table::
   :header-rows: 1

   * - step
     - r14r, 8 threads
     - r14r1, 3 threads
   * - synthesis of the patched RTL
     - 29 s
     - 49 s
   * - metal-only ECO, routing and extraction
     - 164 s
     - 285 s
   * - GDS and views
     - 36 s
     - 35 s
   * - sign-off
     - 15.8 min, 11.9 min with ``--record`` (7 cores)
     - 17.5 min (23.5 min in the first run, ``-j 3``)

The project's own checks were not run on the ECO build.

Run r15r: the rehearsal on the 1.2.1 base
=========================================

Run r15r is ``make eco-signoff ECO_SIGNOFF_FLAGS=--record`` in the checkout of the release run r15, on its final database, at commit 97c0b46 with 8 threads, run once.
It was started with ``--record`` so that the ECO build's rows of ``runs/signoff.csv`` are renewed in the same run, so ``record`` compared nothing; every other check judged the build.
The spare clusters stand where they stood in r14, since they are placed before the clone stage, so the change took the same five spares of the register file's cluster at the same distances as in r14r (``build/ceq_eco/reports/eco_metal.txt``).
The ECO stage took 144 s, changed the same 14 nets, and the router rewrote the wires of 57 nets with no violation.

The sign-off ended **SIGNOFF PASS** with 30 checks passing.
``frozen`` kept base layers, ports, pins, pin order, outline and clock tree, with ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` all 0 and ``nets_rerouted`` 71.
``rtl`` passed against the patched RTL with the new clones of the estimate builder (2,907 of 3,243 registers' next states proved, 336 of 11,802 compare points on 64 random runs with no difference), ``equiv`` against its synthesis (3,201 of 3,201), and the bench and gate simulation passed with ``+version=2``.
DRC with the kit's extra rules (862 rules), LVS, antenna, routing, electrical, clocks, power and IR drop passed as well.

.. list-table:: Sign-off figures of the base (run r15) and of the ECO build (run r15r)
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup, ``func``, slow corner
     - +0.855
     - +0.855
   * - setup, ``shift``, slow corner
     - +0.188
     - +0.189
   * - hold, slow, typical and fast corners
     - +0.167, +0.102, +0.062
     - +0.166, +0.102, +0.063
   * - ``clk_core`` skew (sign-off's figure)
     - 0.198
     - 0.199
   * - power on the workload, mW
     - 29.03
     - 29.03

Run r16r: the rehearsal on the filled 1.3 base
==============================================

Run r16r is ``make eco-signoff ECO_SIGNOFF_FLAGS=--record`` in the checkout of the release run r16, on its final database, at commit d1234c7 with 8 threads, run once, followed by ``make eco-density`` and ``make eco-fill-compare``.
The database of run r16 is run r15's, so the ECO stage made the same change with the same five spares at the same distances, changed the same 14 nets, and took 144 s.
The ECO's database holds no filler shapes, like the base's, so nothing was taken out before it routed; its GDS was streamed from its own database and filled again by the fill stage, with keep-outs from its own database (1,074 clock nets, 604 critical nets, 7,158 read-path nets, as in the base), in 46 s.

The sign-off ended **SIGNOFF PASS** with 30 checks passing, on the ECO's filled GDS.
``frozen`` kept base layers, ports, pins, pin order, outline and clock tree, with ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` all 0 and ``nets_rerouted`` 71.
``rtl`` passed against the patched RTL (336 of 11,802 compare points on random runs with no difference), ``equiv`` against its synthesis, and the bench and gate simulation passed with ``+version=2``.
DRC with the kit's extra rules (862 rules) and LVS passed on the refilled GDS, and so did antenna, routing, electrical, clocks, power and IR drop.
The fill check and the TopMetal2 check of ``make own-checks``, run by hand on the ECO's filled GDS and keep-outs, passed (13 of 13 and 1 of 1).
``make eco-density`` (``signoff run signoff/ceq_density.toml -D build=ceq_eco --only drc``, 645 s) ran the kit's density rules on the ECO's filled GDS and ended SIGNOFF PARTIAL with ``drc`` open only on the chip's TM2.c (0.00%), as on the base; every other density rule passed, and the global densities came out as the base's to the hundredth of a percent (Activ 37.77%, Metal1 to Metal5 36.89, 35.55, 36.70, 36.97 and 36.33%, TopMetal1 28.57%, from the command's density log).

The ECO's filler shapes against the base's (``runs/r16r_fill_compare.txt``): Activ, Metal1 and TopMetal1 came out the same; on Metal2 to Metal5, 822 base shapes went and 653 came, between x = 628 and 1,808 um and y = 274 and 1,340 um, of the 253,278.
The fill places each polygon of the free area on its own, so by construction a shape moves only where a rewritten wire changed its polygon; the comparison did not trace each changed shape to a wire.

.. literalinclude:: r16r_fill_compare.txt

.. list-table:: Sign-off figures of the base (run r16, the same as run r15) and of the ECO build (run r16r)
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup, ``func``, slow corner
     - +0.855
     - +0.855
   * - setup, ``shift``, slow corner
     - +0.188
     - +0.189
   * - hold, slow, typical and fast corners
     - +0.167, +0.102, +0.062
     - +0.166, +0.102, +0.063
   * - ``clk_core`` skew (sign-off's figure)
     - 0.198
     - 0.199
   * - power on the workload, mW
     - 29.03
     - 29.03

The fill's bound was not run on the ECO build: its fill differs from the base's only where its wires changed, and its sign-off figures are within 1 ps of the base's.

