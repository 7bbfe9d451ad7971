==========================
sweetpea-ceq verification
==========================

The block is checked against a bit-exact Python model of the specification in ``model/``.
The model writes each test case into ``tests/cases/NAME/`` as two hex files, and the self-checking testbench in ``tb/`` plays the stimulus into the RTL (or a netlist) and compares every output RE and every register read with the model's answer.
The generator and its outputs are committed together, and ``make cases`` writes the cases again.

Case files
==========

``stimulus.hex`` holds one 96-bit record per line, 24 hex digits, most significant first.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [95:92]
     - operation
   * - [91:80]
     - AXI address
   * - [79:64]
     - argument 0
   * - [63:32]
     - argument 1
   * - [31:0]
     - argument 2

.. list-table:: Operations
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - END
     - end of the case; the bench then waits for the remaining output and checks that nothing more comes out
   * - 1
     - RE
     - offer ``in_data = {argument 0, argument 1}`` (48 bits) and wait until it is taken
   * - 2
     - GAP
     - hold ``in_valid`` low for argument 1 ``clk_core`` cycles
   * - 3
     - WRITE
     - AXI write of argument 1 with ``wstrb`` = argument 0 [3:0]; the response must equal argument 0 [9:8]
   * - 4
     - READ
     - AXI read; the response must equal argument 0 [9:8], and the data ANDed with argument 2 must equal argument 1 ANDed with argument 2
   * - 5
     - WAIT_OUT
     - wait until the bench has received argument 1 output REs since the start of the case
   * - 6
     - WAIT_IDLE
     - read ``STATUS`` until bit 0 is 1, without checking the reads
   * - 7
     - IRQ
     - wait 4 ``clk_axi`` cycles, then ``irq`` must equal argument 1 [0]

Operations run in order, one at a time, so a WRITE after an RE starts only once that RE is taken.
``expected.hex`` holds one line per output RE, 17 hex digits: ``out_last`` in bit 64 and ``out_data`` in [63:0].

Cases and runs
==============

.. list-table::
   :header-rows: 1

   * - case
     - what it shows
   * - ``workload``
     - several NB-IoT and LTE-M transmissions back to back with various group sizes, weight tables and hops; the bench prints ``FIGURE out_re_per_kcycle``, the lowest rate inside an output burst, and the run gives the activity for power
   * - ``nbiot_group8``
     - NB-IoT groups of 8 at the full RE count, so the delay buffer fills to word 671
   * - ``hop``
     - a hop in mid-transmission with reference REs right after it, and the end of a transmission, so taps are merged both ways
   * - ``settings``
     - weight and settings writes during a pass and between back-to-back transmissions, a weight row half written when a transmission starts, the next set written while the previous transmission's passes run
   * - ``registers``
     - reset values, read and write of each register, W1C, unmapped addresses, partial strobes, refused settings
   * - ``markers``
     - malformed markers of every kind; the output equals that of the clean stream and ``MARKER_ERRORS`` counts them
   * - ``weights``
     - merged weights that saturate, negative weights, a time interpolation that saturates
   * - ``short``
     - a small transmission, used again after every reset in the reset runs

Mutant survivors
================

The bench catches 30 of the 30 mutants drawn over all modules and 15 of the 20 drawn in control logic.
Each of the five survivors changes nothing that the ports can show, by the reasoning below, so no test can catch it.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - pass control loads the bank weights in every walk state, not only before a subframe
     - the extra loads repeat the current value, except one in the first gap cycle, which reaches only the empty issue slot
   * - pass control computes ``issue_last`` outside the issue state
     - it can differ only in the gap cycles, where no RE is issued, and the last gap cycle clears it
   * - the build bank follows the group bank except at a close
     - the group bank changes only at a close, so the builder takes the same bank in the one cycle it reads it
   * - the stream input's store strobe loses its reset
     - stray writes can happen only during a core reset and go to word 0 of buffer 0, which the first group writes before any pass reads it
   * - the builder's history write enable also in its first four slots
     - the extra writes hit a reference-sum word that the builder has already read, and a group starts each sum afresh

Layout against the RTL
======================

The sign-off command compares the final netlist with the RTL register by register.
It proves 2,532 of the 2,875 registers' next states and every output, clock, reset and macro input, and the 343 points that it leaves undecided, the multiplier products among them, rest on 64 random runs of 20,000 cycles.
In those runs the products of the time interpolator differ from the RTL at the first pass after reset (run r02, 268 differences).

The differing bits all have a flow clone in their fan-in, such as the clone of ``bank_weight_copy0[11]``, the sign bit of a weight copy.
The weight copies and products have no reset and load on the pass's gated clock, so at the pass's first edge a product takes the power-up value of the weight copy, which the design overwrites one edge later and never uses.
The random runs start the RTL register and its source in the netlist alike, but give a clone of a scan flop without a reset a start state of its own.
A small design with one such clone showed this alone: with plain flops, or with scan flops that have a reset, its clone passed, and with a scan flop and no reset it failed whatever the clone's name.
The routed netlist of run r02 with its 81 clones folded back into their sources passed the random runs with no difference.
The miss is therefore listed as a fault of the sign-off command in ``signoff/pending``, not of the design.

In its place the register-load check (``scripts/check_loads.tcl``) shows for every clone in the clone report that its data, clock, reset and scan enable come from the same nets as its source's, through buffers only.
A clone and its source then hold the same value from their first shared edge on, which is what the random runs would have shown.
The check fails on its bad input, a database in which a clone loses its source's data.

Coverage
========

The bench runs count line and branch coverage of the RTL, and nothing in the RTL switches coverage off, so no exclusion is needed.
Run r05 measured 99.7% of lines (715 of 717) and 98.6% of branches (282 of 286), against 90% for each.

.. list-table::
   :header-rows: 1

   * - not covered
     - why
   * - pass control, the last ``else`` of the merged-weight loop (two lines and a branch)
     - with three taps no tap lies between the oldest valid tap and the newest, so the branch serves only a build with four taps
   * - reset synchronizer, ``test_mode`` taking the pin
     - the bench holds ``test_mode`` at 0, and shift is covered by the scan shift check
   * - pass control, the idle walk state without a start
     - the walk's clock gate passes an edge in the idle state only when a walk starts
   * - AXI slave, a request held while the core is active and has not acknowledged
     - the register file acknowledges at the first ``clk_core`` edge after the request, which comes before the slave's next ``clk_axi`` edge, since ``clk_axi`` runs at half the core clock with aligned edges
