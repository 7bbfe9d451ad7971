=========================================
Run r12: the RTL comparison and the clones
=========================================

Release 1.0 (run r11) left the ``rtl`` check of sign-off open, and run r10's stage netlists placed the failure at the clone stage (:doc:`r10_rtl_stages`).
This record finds the copy that causes it and the flow change that removes it.

What the check reported
=======================

On r11's netlist after the clone stage, the check's list of unproved points held two registers that it names as whole vectors, which is how it reports a state register taken as recoded, and 22 undecided product bits that rest on the random runs.
Everything else was unmatched, behind 123 netlist registers and 50 RTL registers without a partner: the 99 copies, and on both sides the reset vectors ``u_pass_control.pass_bank``, ``phase`` and ``last_older``, ``u_stream_in.row_base`` and ``symbol``, and ``u_estimate_builder.select_copy1``.

.. list-table:: Copies in the next-state logic of those vectors (r11, after the clone stage)
   :header-rows: 1

   * - register
     - copies that its next state reads
   * - ``u_pass_control.phase``, ``row_base`` and ``symbol``, ``u_stream_in.phase``, ``row_base`` and ``symbol``
     - ``u_estimate_builder.mode`` copy 1
   * - ``u_pass_control.last_older``
     - ``group_close`` copy 1
   * - ``u_estimate_builder.select_copy1[1]`` and ``[2]``
     - ``u_estimate_builder.busy`` copy 1
   * - ``u_pass_control.pass_bank``
     - none (it is copied itself, four and two times)

Every one of the 99 copies is of a register with the core reset, so r05's passing run, whose copies had no reset, is no guide.

Copies folded back
==================

Each probe took a clone-stage database, moved the loads of the named copies back to their sources, deleted the copies, and ran ``signoff run signoff/ceq.toml --only rtl`` on the result with its own output folder.
Nothing else changed.

.. list-table::
   :header-rows: 1

   * - netlist
     - copies folded back
     - result
   * - r11 after the clone stage
     - none
     - fail: 1,289 next states, 118 macro inputs, ``s_axi_rdata[31]``
   * - r11
     - all 99
     - pass
   * - r11
     - the 75 datapath copies
     - fail: 1,102 next states
   * - r11
     - the 24 copies of control and select registers
     - pass
   * - r11
     - ``mode``, ``group_close`` and ``busy``
     - pass
   * - r11
     - ``group_close`` alone
     - pass
   * - r11
     - ``mode`` alone
     - fail: 1,251 next states
   * - r11
     - ``busy`` alone
     - fail: 1,275 next states
   * - r11
     - ``mode`` and ``busy``
     - fail: 1,233 next states
   * - r11
     - ``mode`` and ``group_close``
     - pass
   * - trial r12a after the clone stage
     - none
     - fail: 1,313 next states, 154 macro inputs
   * - r12a
     - ``group_close`` alone
     - pass
   * - r12a
     - ``busy`` alone
     - fail: 1,269 next states
   * - r12a
     - ``group_close`` and ``busy``
     - pass

The single copy of ``group_close`` decides it on both netlists.
That flag (a registered pulse from the stream input) enables about twenty pass-control registers at a group's close, ``group_bank``, ``last_older``, ``previous_pending`` and ``segment_start`` among them.
With its copy present, the check takes ``pass_bank`` and ``phase`` (r11) or ``builder_bank`` (r12a) as recoded vectors and loses every copy's partner, so the 96 to 107 other copies, datapath ones included, all become unmatched.
With it gone, every other copy is paired and all seven items pass.
The check's internals were not read, so why this copy and not ``mode``'s or ``busy``'s remains unexplained.

Trials
======

Trial r12a kept on the source every load that lies in the next-state logic of a register on a loop back to the source, counting a clock gate's enable as next-state logic of the registers behind it.
In r11, ``group_close``'s copy fed ``previous_pending`` and ``segment_start``, whose states return to ``group_close``.
The rule kept 39 loads of 10 registers on their sources (108 copies), and the check still failed, now with ``group_close``'s copy feeding ``group_bank`` and ``last_older``.
The loop is therefore not the mechanism, and the rule was dropped.

Trial r12b copies only the registers that the plan has the layout copy: the pass pipeline's datapath registers with pass control's weight registers, which the load limit binds, and the select registers (pass control's bank selects and pass descriptor copies, the RS accumulator's fetch selects and the stream input's store fields).
Control registers over 24 loads are left to the repair stage's buffer trees.
On r12b's clone-stage netlist the check passed all seven items (183 s), with 388 of 11,724 points resting on the random runs.

.. list-table:: Clone stage, r11 and r12b
   :header-rows: 1

   * - figure
     - r11
     - r12b
   * - registers copied
     - 89
     - 83
   * - copies
     - 99
     - 92
   * - control registers over 24 loads, buffered
     - 0
     - 6
   * - ``rtl`` on the clone-stage netlist
     - fail
     - pass

The six buffered control registers are ``settings[17]`` (51 loads), ``u_estimate_builder.busy`` (46) and ``mode`` (44), ``group_close`` (30), and ``u_estimate_builder.difference_i[16]`` and ``difference_q[16]`` (29 and 28).
The flow's own load check judges datapath registers only, as the plan's limit does, and lists the others as a note.
