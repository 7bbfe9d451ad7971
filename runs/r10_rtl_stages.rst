=============================================
Run r10: the RTL comparison on stage netlists
=============================================

Run r09's sign-off found the final netlist unequal to the RTL in the proofs of the ``rtl`` check (one output, 1,289 of 3,064 next states and 118 of 2,012 macro inputs), while its 64 random runs, the gate-level simulations and ``equiv`` (final netlist against the synthesized one) passed.
Its record named registers that synthesis removes as constants as the likely cause, without showing it.
This record locates the cause.

What was run
============

``signoff run signoff/ceq.toml --only rtl`` on five netlists of the build of run r10, each written into the place of the final database of a scratch checkout of commit 7c7c2bc, with its own output folder.
The stages up to repair of that build are those of run r10; the commits between differ only in comments of the floorplan script and the reset SDC.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - time
   * - synthesized (``1_synth.v``)
     - pass, all items; 334 of 11,253 points (the equalizer's products) rest on the random runs
     - 168 s
   * - after the scan swap (``2_scan.odb``)
     - pass, all items
     - 173 s
   * - after global placement, scan stitching and shared tie cells (``4_gpl.odb``)
     - pass, all items
     - 173 s
   * - after the clone stage (``4_clone.odb``)
     - fail: ``s_axi_rdata[31]``, 1,289 next states and 118 macro inputs, as in run r09
     - 295 s
   * - after repair (``4_repair.odb``)
     - fail, the same items
     - 292 s

On the netlist after the clone stage the check reports 123 registers of the netlist without a partner, the 99 clones and 24 registers that bear the names of RTL registers (``u_pass_control.phase[0]`` to ``[2]``, ``u_pass_control.pass_bank[0]`` and ``[1]``, ``u_stream_in.row_base[1]`` to ``[9]`` among them), and 50 RTL registers without a partner, those same names among them.
Before the clone stage every register has its partner.

Finding
=======

The differences come with the clone stage, which only copies registers that drive over 24 loads and moves loads to the copies, each copy taking its source's data, clock, reset and scan enable.
The registers that synthesis removes as constants are not the cause, since the netlists before cloning hold the same removals and pass.
The check's own ``equiv`` proves the final netlist equal to the synthesized one, clones included, and the synthesized netlist passes ``rtl``; the random runs of ``rtl`` pass on the final netlist.
The ``rtl`` proofs therefore fail on a netlist that the same command proves equal, by a chain of its own checks, to one that passes them.
The three items stand in ``signoff/pending`` as faults of the command, and the project's clone comparison (``scripts/check_loads.tcl``, each clone against its source's data, clock, reset and scan enable) stands in for the clones.
The check's internals were not read; this record says only what its reports show on the five netlists.
