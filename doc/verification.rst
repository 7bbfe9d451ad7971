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
   * - 8
     - VERSION
     - the next record, a READ or an IRQ, runs only when the bench expects the ``ID`` version in argument 1, and is skipped otherwise
   * - 9
     - MEET
     - AXI write as WRITE, offered on a ``clk_axi`` edge and without random delays, while the next two records, both RE, are offered back to back from argument 2 ``clk_core`` cycles after the write (before it, when argument 2 is negative); 8 cycles after both have ended the bench reads the address, which must hold 0, 1 or 2, and over the run each of the three must be read at least once

Operations run in order, one at a time, so a WRITE after an RE starts only once that RE is taken.
MEET is the exception, since its write and its two REs overlap.
``expected.hex`` holds one line per output RE, 17 hex digits: ``out_last`` in bit 64 and ``out_data`` in [63:0].

Register versions
-----------------

The bench expects the marker rules of version 1, and ``+version=2`` makes it expect those of version 2, the behaviour of the metal-only rehearsal's change to the register file.
``ID`` reads the release's version in [15:8], which the bench expects from ``+id_version`` and the cases leave out of their ``ID`` reads. The bench in ``tb/`` expects 2 by default, the version of the frozen RTL of release 1.5, and the copy patched by ``eco/axi_handshake`` expects 3, the version of the handed-off design (1 for releases 1.0 to 1.4, and 3 for the rehearsal on the release 1.5 base).
In version 2 ``IRQ_STATUS.MARKER_ERROR`` is set at most once per transmission, by the first malformed RE after reset or after the end of a transmission (the event that sets ``IRQ_STATUS.DONE``), even if software has cleared it since.
A malformed RE in the same cycle as that end still sets it if none has set it in that transmission.
No test shows that last rule, because the first RE of the next transmission is taken only after the end, and the malformed REs of the ending transmission show long before it.
``MARKER_ERRORS`` still counts every malformed RE, and the markers case expects the same counts from both versions, its meeting trials included.
The model follows either version, and the generator builds every case for both.
Where the two differ, only in what a READ or an IRQ record expects, the case holds the record once for each version, each behind a VERSION record.
A bench run against the rehearsal's design needs ``+version=2 +id_version=3`` on every entry of the run list, since the reset runs read ``ID`` too.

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
     - malformed markers of every kind; the output equals that of the clean stream and ``MARKER_ERRORS`` counts them; ``MARKER_ERROR`` cleared after the first malformed RE of a transmission, so that a second one in the same transmission sets it again in version 1 and not in version 2, and the next transmission's first one, on its first subframe, sets it in both, while ``MARKER_ERRORS``, read after each of these, counts every one in both versions; a ``MARKER_ERRORS`` write meeting a transmission's first two malformed REs (see below)
   * - ``weights``
     - merged weights that saturate, negative weights, a time interpolation that saturates
   * - ``short``
     - a small transmission, used again after every reset in the reset runs

The markers case ends with 14 transmissions of one subframe whose first two malformed REs come back to back, offered by a MEET record.
From trial to trial the REs move one cycle later against the write, from 8 cycles before it to 5 cycles after it.
The count then reads 2 where the write lands before both REs' counts or with the first, 1 where it lands with the second, and 0 where it lands after both (a write and a malformed RE in the same cycle leave a count of 1, *sweetpea-ceq interface*, section Requests that meet).
Only the trial in which the write meets the second malformed RE reads 1, and no other write of ``MARKER_ERRORS`` in the bench meets a malformed RE.
A count that took such a write as 0 passed every other read of the bench (*ECO rehearsal on the 1.2 base*, section A first run rewired the wrong gate).
On the RTL of commit 7e87fe3, and on it with the trial change's patch and ``+version=2``, the trials read 0 in nine, 1 in one and 2 in four (sign-off runs of the design and bench of the block and of the rehearsal ECO, with the bench of commit 7184f1c).
A design whose write lands up to 3 cycles later against the REs, or whose count shows up to 8 cycles later, still reads all three.
The bad input is a copy of the register file whose count, in the cycle of a write, takes ``marker_error && !marker_reported`` in place of ``marker_error``, with ``marker_reported`` as in the trial change.
Its markers run fails in both versions with ``no write meeting two malformed REs left MARKER_ERRORS at 1``, and nothing else in the run fails.
A copy that does not count a malformed RE while ``marker_reported`` is set fails the reads after the second malformed RE of a transmission instead.

The workload ends with three transmissions of five to eight groups without a hop, whose weight rows interpolate through all four taps, so that passes read four valid taps.
On the RTL of commit b8ee500 the workload run takes 80,054 cycles and measures 1,000 REs per 1,000 cycles inside its output bursts (sign-off run of the bench, coverage and mutants at that commit).

The two ``reset_axi`` runs set the AXI reset nine times while their case plays, and the case's output must still match.
After the case they withdraw accesses before their handshake, as *sweetpea-ceq interface*, section Requests that meet, describes.
The withdrawals come with the patch of ``eco/axi_handshake``, so only the ECO configuration's bench and the three-tap check run them; the bench in ``tb/`` is the frozen release 1.5 design's.
The slave raises its ready at one ``clk_axi`` edge, the AXI reset falls in the first or the second ``clk_core`` cycle before the next edge, and the master then drops its valids and puts another access on its lines.
A withdrawn ``NEXT_GROUPS`` write must leave ``IRQ_ENABLE``, or row 13 of the weight table, as it was when the lines carry a write of it, and ``NEXT_GROUPS`` itself must read its old value.
A withdrawn ``ID`` read must bring no response, and the next access must be served; the slave of commit dddae09 passes that part too, since a read changes no register.
With the AXI slave and register file of commit dddae09 and ``+id_version=2``, each run fails four times, on ``IRQ_ENABLE`` and on row 13 at both points of the reset, and passes everything else.

Memory test
===========

The memory test is checked by the same bench, from the specification's algorithm, against SRAM models of the bench's own (``tb/models/``), which the sign-off command uses as each macro's model.
Without a fault they behave as the kit's behavioural models do on the functional port, BIST multiplexer and unknown values included: the main bench's twelve runs pass with them on the RTL of release 1.4, and 200,000 random cycles of each macro type against the kit's model, with the BIST port toggling, showed no difference.

Faults are chosen by plusargs, which each model matches against its own instance path (``bank[b]``, ``buffer[m]``, ``sums[m]``, the same in the RTL and in the netlist), so the bench never reaches into the design.
``+fault=M:KIND:...`` puts a fault on macro ``M`` (numbered as in *sweetpea-ceq interface*, section Memory test), several separated by commas, and ``+fault_from_ns=T`` turns them on at time ``T``, after a first clean test, for a fault whose outcome rests on what the array held at power-up.

.. list-table::
   :header-rows: 1

   * - kind
     - fields after the kind
     - fault
   * - ``stuck``
     - word, bit, value
     - cell stuck at 0 or 1
   * - ``transition``
     - word, bit, ``rise`` or ``fall``
     - cell that cannot make that transition
   * - ``coupling``
     - aggressor word and bit, victim word and bit, transition, ``invert`` or value
     - a transition written into the aggressor inverts or sets the victim in another word
   * - ``decoder``
     - word, other word
     - both addresses reach one word
   * - ``address``, ``data``, ``mask``, ``output``
     - bit, value
     - ``A_ADDR``, ``A_DIN``, ``A_BM`` or ``A_DOUT`` bit held at the value, as a stuck net in front of the pin (behind it for ``A_DOUT``)
   * - ``enable``
     - ``men``, ``wen`` or ``ren``, value
     - an enable pin held at the value

For every run the bench works out from the algorithm which macros must fail and the first failure (element, word and lowest failing macro), tracking which bits are known, and stops with an error where a fault's outcome would rest on unknown contents, rather than guessing.
It checks ``MBIST_STATUS`` and ``MBIST_FAILURE`` exactly, the test time of 26,629 cycles from the edge that starts it, ``in_ready`` low for 2 cycles after a refused start and from the start to the end of a test, ``irq`` with ``IRQ_STATUS.TEST_DONE``, the refusals while testing, and after each test the short case bit-exact.

.. list-table:: Main bench, a test phase in every run
   :header-rows: 1

   * - run
     - phase and fault
   * - ``nbiot_group8``
     - ``test_mode`` raised during a test
   * - ``hop``
     - test before the case, history bank 0 word 255 bit 40 stuck at 1 (bits [47:32])
   * - ``settings``
     - test after the case, delay buffer 1 word 1,023 bit 63 unable to rise
   * - ``registers``
     - test after the case, combiner 0 coupling from word 470 into word 500
   * - ``markers``
     - starts meeting first REs, history bank 1 word 230 bit 15 stuck at 0
   * - ``weights``
     - test before the case, combiner 1 words 511 and 500 on one word
   * - ``reset_core``
     - core reset in mid-test, delay buffer 0 word 1,008 bit 31 stuck at 0
   * - the other four reset runs
     - tests after the case: banks 1 and 3 word 255 bit 47 stuck at 1; bank 2 word 220 bit 45 unable to rise; combiners 0 and 1 word 511 bit 63 stuck at 1; delay buffer 0 words 1,020 and 1,023 on one word with a coupling fault in delay buffer 1

Every phase also starts a test while the short case's transmission is open and while its pass runs, and each must answer SLVERR with nothing changed.
The main bench's faults sit at words that no case uses (the cases use delay-buffer words up to 1,007, combiner words up to 449 and history words up to 151), so its functional checks stand beside them.

.. list-table:: Memory-test bench (``tb/ceq_mbist_tb.sv``, twelve runs)
   :header-rows: 1

   * - run
     - what it shows
   * - ``memory_meet``
     - a start written in each cycle from 5 before to 5 after the transfer of a transmission's first RE, each then a refused start or a clean test, and the transmission bit-exact
   * - ``memory_reset``
     - six core resets at points through a test and an AXI reset during one, each followed by a passing test and a bit-exact case
   * - ``memory_test_mode``
     - ``test_mode`` raised in element 1: every macro fails (MACRO_FAIL 0xFF) and the first failure is in element 2, then a test passes again
   * - ``memory_workload``
     - a test, then the workload bit-exact at 1,000 REs per 1,000 cycles
   * - ``memory_faults``, eight runs
     - delay buffer 1 ``A_ADDR[3]`` stuck at 1; combiner 0 ``A_DIN[17]`` stuck at 0; combiner 1 ``A_WEN`` held low; delay buffer 0 mask bit 7 stuck enabled and bit 50 stuck disabled; delay buffer 1 mask bit 45 stuck enabled; delay buffer 1 mask bit 12 stuck disabled; history bank 1 ``A_ADDR[4]`` stuck at 1; history bank 2 ``A_DOUT[44]`` stuck at 1

Every fault class of the work list is on at least one macro, and every macro carries at least one fault; each run's fail bits name only the macros with a fault.
The RTL also carries two assertions in each collar: no functional access while the collar's select is set, and every macro input on its functional value while ``test_mode`` is 1.
The ``memory_test_mode`` run makes the second one act, and every run the first.
The sign-off command runs the memory-test bench only inside its coverage and mutant checks, and not at a release, so the main bench's phases are the ones that bind there.

The memory-test bench found two faults in the first RTL of the test, both fixed in commit 8266918: ``in_ready`` stayed low one cycle too long after a refused start and after a test, and the controller's clock gate closed before the broadcast's active bit fell, so the collar selects never returned to functional after a test.
From an all-ones start of the RTL the collar assertions fire before the reset has acted; the gate-level runs of the sign-off command hold no assertions.
The shorts between two data nets of one macro that always carry one value are not covered, since every bit of a word carries the same value in both backgrounds.

Mutant survivors
================

On the RTL of commit 7e87fe3 the bench catches 30 of the 30 mutants drawn over all modules and 15 of the 20 drawn in control logic (sign-off run of the design, bench and mutants on that RTL with the bench of release 1.2).
The command proved one more mutant of the first draw and three of the second equivalent to the design, and set one of the first draw aside by its own rule, so these are not counted.
The bench of release 1.1 gives the same draw and the same verdicts on that RTL, and so does the bench of commit 7184f1c with the meeting trials of the markers case (sign-off run of the design, bench and mutants at that commit).
The release runs r14, r15 and r16 drew the same 30 and 20 mutants and caught the same, with the same five survivors.
Each of the five survivors changes nothing that the ports can show, by the reasoning below, so no test of the bench can catch it.
On the RTL of release 1.5 (commit 8266918) the draw moves with the new modules: the bench catches 29 of 30 over all modules and 16 of 20 in control logic, the memory-test bench included (sign-off run of the design, bench and mutants at commit 70c2c23).
The control survivors are the first four below, renumbered 93, 102, 103 and 106, and the new one of the first draw is in the collar (29, below).
On the handed-off design, the RTL and bench with the patch of ``eco/axi_handshake`` (the AXI slave of review row R40), the draw and the verdicts are the same, 29 of 30 and 16 of 20 with the same five survivors (``make bench-signoff``, the ECO configuration's design, bench, coverage and mutants, run r22).
The last one still breaks a rule of the specification, and the delay-buffer read check catches it (see *Delay-buffer reads*).

.. list-table::
   :header-rows: 1

   * - draw number
     - mutant
     - why no port shows it
   * - 92
     - pass control loads ``bank_weight`` in every walk state, not only in the merge state
     - Inside a pass the extra loads repeat the current value. When a pass starts, the load at the end of its first gap cycle merges the new pass's taps with the old row, and the merge state loads the right weights one edge later. After an idle walk the time interpolator's clock is stopped at that point, and when the pass follows another at once, the weight copies hold the wrong value only for the empty issue slot of that gap cycle.
   * - 99
     - the stream input's store strobe ``store_valid`` loses its reset
     - It can differ only in the first cycle of a core reset, when it writes 0 into the even half of word 0 of delay buffer 0, since the store fields reset to 0. A pass reads only the halves that its own group wrote after the reset, so the stray write is always written over before it is read.
   * - 100
     - the builder's ``history_write`` also in its first four slots
     - The extra writes come in slots 1 to 4 of a step, while the address is still the step's reference-sum word, which slot 0 has already read (in the last step, the word after the sums in use). The build reads each sum once, and the next group that claims the bank starts every sum afresh with its first reference RE.
   * - 102
     - pass control's ``build_bank`` follows ``group_bank`` except at a close
     - The group bank changes only at a close, and at that edge the mutant keeps the value that the design loads. The builder samples the build bank at the next edge, with ``build_start``, and otherwise only as a build ends, when its port is idle.
   * - 29 (release 1.5)
     - a collar's ``mismatch`` register loses its reset
     - The collar's clock gate opens during a core reset, and the register then loads ``read_capture && ...`` with ``read_capture`` in reset, which is 0, at the first edge. The controller reads the collars' mismatches only while a test runs, which takes edges after the reset.
   * - 107
     - delay buffer 0's macro enabled in every cycle (``read_hit`` stuck at 1 in its enable)
     - The mutant only adds reads. A skipped RE's word is read again at the same address with no write between, since a write ends the hold, so the output is the same word. A read in an idle cycle changes the macro's output while no RE is in the capture stage. Only the power shows it, and the command does not set it aside, since it also changes reads that are in use.

On the RTL of commit b8ee500, before the second RE of a delay-buffer word skipped the macro, the same draw caught 30 of 30 and 16 of 20, with the first four survivors.
The three-tap bench left one more, pass control's ``issue_last`` computed outside the issue state, which the command proves equivalent on the four-tap RTL.

Delay-buffer reads
==================

A pass reads each delay-buffer word once, for both REs of its subcarrier pair (*sweetpea-ceq design plan*, section Memories).
A second read of the word returns the same data, so the ports cannot show whether the rule holds.
The read check (``scripts/check_reads.py``, ``make check-reads``) plays every entry of the bench's run list again under a top of its own, ``ceq_reads_tb``, which holds the bench and watches the enable, write and address pins of both macros.
A run fails when a macro reads a word that it has already read since its last write, or when a macro is never read, and the bench itself must still pass.
The next group of a macro writes it before that group's pass reads it, so this allows exactly one read of each word in a pass.
The check looks inside the design, which the sign-off bench must not do, so it runs in CI and with the own checks instead, and its catch does not count in the mutant draw.
As an extra bench of the sign-off configuration it passes the bench check, but the mutant draw builds the design without its hierarchy and then cannot find the macros' pins (tried once on the RTL of commit 10f312a), so it stays an own check.
It builds with Verilator as the bench does, with plain models of the kit's clock gate and tie cells (``tb/kit_cells.sv``).

On the RTL of commit 7e87fe3 all 12 runs pass, with 2,016 reads of each macro for 3,840 writes in the ``nbiot_group8`` run, one read for each of the 84 words of a subframe.
Its bad input (``tests/cases/bad_reads``) is survivor 107 above, macro 0 enabled in every cycle, and every run fails at 175 ns, the second clock edge after ``rst_core_n`` rises, when macro 0 reads word 0 again.
A copy that reads the macro for every RE, as release 1.0 did, fails every run too, at the second RE of the first pair that a pass reads.

Three-tap build
===============

``make TAPS=3 synth`` builds the accepted three-tap option from copies in ``build/ceq_taps3``: the package with ``TAPS`` set to 3, and the AXI slave, register file and bench with the patch of ``eco/axi_handshake``.
The three-tap block therefore carries the release's AXI fix, and its ``ID`` reads 0xCE01_0303 (*sweetpea-ceq interface*, section Registers).

The three-tap check (``scripts/check_taps.py``, ``make taps-check TAPS=3``, also in CI) builds the patched bench with Verilator on the same file list that this synthesis reads.
It runs three entries of the bench's run list, the registers run and the two ``reset_axi`` runs, on cases that the model writes for three taps.
Every run must end with BENCH PASS and print no BENCH FAIL line.
The registers case holds ``ID`` [31:16] and the ``TAPS`` field after reset, and the ``reset_axi`` runs hold [31:8] after each AXI reset and must print their count of withdrawn writes, so together they hold all of ``ID``.
The bench takes history bank 3 as macro 3, which a three-tap build lacks, so the check leaves a fault on it out of the ``hop`` run.

On the three-tap file list with the frozen AXI slave and register file, each ``reset_axi`` run fails nine times: ``ID`` reads 0xCE01_0203, and the withdrawn ``IRQ_ENABLE`` and ``WEIGHT_HI(13)`` writes are performed (``IRQ_ENABLE`` reads 0x1 where it was 0x0).
With the patched copies all three runs pass, and the check takes about 90 s, most of it the Verilator build.

Layout against the RTL
======================

The sign-off command compares the final netlist with the RTL register by register.
On the three-tap build it proved 2,532 of the 2,875 registers' next states and every output, clock, reset and macro input, and the 343 points that it left undecided, the multiplier products among them, rested on 64 random runs of 20,000 cycles.
In those runs the products of the time interpolator differed from the RTL at the first pass after reset, with 268 differences in run r02 and again in run r05.

The differing bits all had a flow clone in their fan-in, such as the clone of ``bank_weight_copy0[11]``, the sign bit of a weight copy.
The weight copies and products had no reset then and load on the pass's gated clock, so at the pass's first edge a product took the power-up value of the weight copy, which the design overwrites one edge later and never uses.
The random runs start the RTL register and its source in the netlist alike, but give a clone of a scan flop without a reset a start state of its own.
A small design with one such clone showed this alone: with plain flops, or with scan flops that have a reset, its clone passed, and with a scan flop and no reset it failed whatever the clone's name.
The routed netlist of run r02 with its 81 clones folded back into their sources passed the random runs with no difference.
The miss is therefore listed as a fault of the sign-off command in ``signoff/pending``, not of the design.

Since commit b8ee500 the registers that the layout may copy take the core reset.
These are the time interpolator's weight and ``H`` copies, the equalizer's ``Y`` copies, the stream input's store and reference fields, the accumulator's and builder's bank selects, the builder's differences, and pass control's descriptor, weight, select and advance registers.
A clone of one of them starts from its source's state after reset, in the random runs as in the small design above.
The products still have no reset, but the weight copies that feed them and their clones now leave reset at 0.
On the four-tap build of run r09 the random runs pass, so the pending entry for them is removed.
The same run fails the proofs of that check, with 1,289 of 3,064 registers' next states, one output (``s_axi_rdata[31]``) and 118 macro inputs differing, and 50 RTL registers without a partner in the netlist.
Run r09's record named registers that synthesis removes as constants as the likely cause; the stage netlists of run r10 show otherwise (record ``runs/r10_rtl_stages.rst``).
The synthesized netlist, the netlist after the scan swap and the netlist after global placement pass every item of the check, with the same removals, and the netlist after the clone stage fails the same items as run r09.
There the 99 clones and 24 registers named like RTL registers are left without a partner, and so are 50 RTL registers of those names.
The command's ``equiv`` proves the final netlist, clones included, equal to the synthesized one, and the synthesized netlist passes ``rtl``, so the command's own checks, taken in turn, prove what its ``rtl`` proofs do not.
Run r12 found the copy behind it by folding copies back into their sources on the clone-stage netlist, one set at a time, and running the check on each (*Run r12: the RTL comparison and the clones*).
With the single copy of ``group_close`` folded back, the check passed all items, on run r11's netlist and on a trial whose copies of that flag fed only loads outside its loops, while with the copies of ``mode`` or ``busy`` folded back instead it failed as before.
``group_close`` is a control flag that enables about twenty pass-control registers at a group's close, and with its copy present the check took pass control's ``pass_bank`` and ``phase`` as recoded vectors and lost every copy's partner.
Why this copy and not the others has that effect was not found, since the check's internals were not read.
Since run r12 the layout copies only the datapath registers and the select registers, and leaves control registers over the limit to buffer trees, and the check's proofs pass on the clone-stage netlist, so the three pending rows are removed.

The first four-tap placement made 100 clones, and the sources of all but two had a reset.
Those two were the sign bits of the estimate builder's differences, ``difference_i[16]`` and ``difference_q[16]``, and commit b8ee500 gave them the reset too.

In place of the random runs, the register-load check (``scripts/check_loads.tcl``) shows for every clone in the clone report that its data, clock, reset and scan enable come from the same nets as its source's, through buffers only.
A clone and its source then hold the same value from their first shared edge on, which is what the random runs would have shown.
The check fails on its bad input, a database in which a clone loses its source's data.

The same check counts the loads of every datapath register of the specification's register-class table (*sweetpea-ceq design plan*, section Register classes) and fails on any over 24.
It also fails when ``flow/register_groups.tcl``, the table that the clone stage reads, differs from the specification's, when a register of the layout has no class there, or when a name of the table matches no register.
Until release 1.2 the datapath was only the pass pipeline's units and pass control's weights; on run r14's final database the wider count fails on the estimate builder's ``difference_i[16]`` (29 loads) and ``difference_q[16]`` (27).
``make own-checks-bad`` has a bad input for each new item: a database in which the clone of ``difference_i[16]`` is folded back into its source, a copy of the plan that lists ``difference_i`` as control, and a copy of the flow's table in which the stream input's ``taken`` is misspelt.

Fill
====

The kit's density rules are the sign-off command's, in a configuration of their own (``signoff/ceq_density.toml``, ``make density``), and the project writes no density check.
The fill check of ``make own-checks`` (``scripts/check_fill.py``) checks where the filler shapes are: every filled layer holds some and GatPoly none, no metal filler shape lies within its halo of a clock-tree, critical-path or read-path wire that the fill stage wrote, nor within the cross halo of a clock or critical wire on the layer above or below, no Activ filler shape overlaps a cell's outline, and none comes within the edge distance of the die's edge.
``make own-checks-bad`` spoils the filled GDS with one Metal3 filler shape over a clock wire and one Activ filler shape in a row cell, and the check must fail on each.
The check reads the keep-out wires that the fill stage wrote, so it holds the fill to them but does not find the nets again itself; the fill stage's own log counts the nets of each kind.
The TopMetal2 check reads the filled GDS.

The fill's effect on timing and power is bounded by ``make fill-bound``, with every metal filler shape as grounded metal in the flow's extraction (*sweetpea-ceq design plan*, section Fill, subsection Parasitics); the table holds each target's sign-off figure plus the effect to the target and fails on a miss or a missing figure.

Current density
===============

The current density check of ``make own-checks`` (``scripts/check_current_density.py``) reads the sign-off run's grid currents and judges every metal resistor and via array of both rails against the kit's average limits (*sweetpea-ceq design plan*, section Current density).
It fails on a ratio over 1, a missing file, a row that it cannot read, a layer with no limit, a node on no shape of its rail, and feed-point currents that do not add up to the rail's current within 0.5%.
``make own-checks-bad`` gives it a current file in which one straight Metal1 rail resistor of ``VDD`` carries 1 mA, 2.27 times what a 0.44 um rail may, and a copy of the sign-off configuration's feed points with the first ``VDD`` point left out, and the check must fail on each.
In run r17 it judged 211,337 resistors of ``VDD`` and 205,583 of ``VSS``; every via resistor of the model matched one array of the rail (13,911 and 14,679), each array one resistor.
The check reads the same model that the sign-off command solves and does not solve the grid again itself; it judges the currents that the sign-off run's power gives, at the typical corner.

Crosstalk and clock nets
========================

The crosstalk table of ``make own-checks`` (``scripts/si_table.py``) reads the figures that ``make si-bound`` wrote, nominal, under the bound and under the bound with the fill, and judges each setup and hold target as the sign-off figure plus the effect of the bound with the fill (*sweetpea-ceq design plan*, section Crosstalk).
It fails on a slack under 0 and on a figure missing from any of its inputs.
``make own-checks-bad`` gives it the fill's bound figures with the fast corner's func hold made 0.05 ns short of the target, and the table must fail on it.
The figures come from the flow's own timing, one session per corner and mode; the bound is not computed by the sign-off command, which grounds every coupling capacitor at its value.

The clock check holds every net of both clock trees to the clock rule, at least twice each routing layer's least spacing, and fails on its bad input, the ``clk_core`` port's net taken off the rule; on run r17's database it fails on 944 of the 1,074 clock nets, which then carried the tree builder's rule on the root nets only.
``make clock-spacing`` measures what the router made of the rule: the length of clock wire that lies nearer than twice the least spacing to another net's wire on its layer (a report, with vias, cell pins and the power grid left out).

Scan chains
===========

The scan shift check of ``make own-checks`` traces the eight chains in the final netlist, compares them with the hand-off chain description (ports, clock, length and every flop's place), and shifts a pattern through every chain in simulation.
``make own-checks-bad`` gives it a database with a chain cut and a description with two neighbouring flops of chain 3 in each other's places, and the check must fail on each.
The description's shift settings are compared with the values that the check holds, not read from the shift testbench.

Coverage
========

The bench runs count line and branch coverage of the RTL, and nothing in the RTL switches coverage off, so no exclusion is needed.
On the RTL of commit b8ee500 the bench covers all 782 lines and 299 of the 302 branches (99.0%), against 90% for each.
On the RTL of commit 7e87fe3 the bench of release 1.2 covers all 793 lines and 307 of the 310 branches (99.0%), with the same three branches left out (sign-off run of the design, bench and coverage on that RTL).
The bench of commit 7184f1c, with the meeting trials, covers the same lines and branches (sign-off run of the design, bench and coverage at that commit).
On the RTL of release 1.5 (commit 8266918), with the memory test, the benches cover all 985 lines and 388 of the 389 branches (99.7%), the main bench alone as much (sign-off run of the design, bench and coverage at commit 06ae9d4); only pass control's idle walk state without a start is left, since the reset synchronizer's ``test_mode`` branch is reached by the ``test_mode`` phase and the AXI slave's held request by the test's delayed acknowledge.
On the handed-off design, with the patch of ``eco/axi_handshake``, the benches cover all 986 lines and 390 of the 391 branches (99.7%), with the same branch left out; the slave's branch for a ready whose valid has dropped is reached by the ``reset_axi`` runs (``make bench-signoff``, run r22).
The last ``else`` of the merged-weight loop in pass control, which the three-tap bench of run r05 could not reach, is covered now, since with four taps a tap can lie between the oldest valid tap and the newest, and so is ``close_older`` at its largest value, which the workload's long segments reach.

.. list-table::
   :header-rows: 1

   * - not covered
     - why
   * - reset synchronizer, ``test_mode`` taking the pin
     - the bench holds ``test_mode`` at 0, and shift is covered by the scan shift check
   * - pass control, the idle walk state without a start
     - the walk's clock gate passes an edge in the idle state only when a walk starts
   * - AXI slave, a request held while the core is active and has not acknowledged
     - the register file acknowledges at the first ``clk_core`` edge after the request, which comes before the slave's next ``clk_axi`` edge, since ``clk_axi`` runs at half the core clock with aligned edges
