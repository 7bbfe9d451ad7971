# sweetpea-ceq

sweetpea-ceq is the repetition channel-estimation and combining block of an NB-IoT/LTE-M modem.
It sits between the resource-element demapper (west) and the LLR demapper (east), estimates the channel from the reference REs of each group of repeated subframes, equalizes every data RE and adds the results over all repetitions of a transmission.
It is one flat hard macro, `ceq`, in IHP SG13G2 at 100 MHz (slow corner, 1.08 V, 125 C), built with four taps and eight SRAMs, configured over AXI4-Lite, with a memory test of its SRAMs that the chip runs over the same bus.

![Routed layout of run r23, the memory test's collars in red and its controller in black over the faint cells](runs/r23_routed_test.png)

**The block is not signed off.**
Release 1.6.2 is built by run r23 (`runs/r23_release.rst`): the frozen design's layout, then the change on it, routed around every other net's wires.
`signoff run signoff/ceq_eco.toml` on the hand-off ended SIGNOFF PASS with 32 checks without `--record`, and ten of the project's eleven own checks pass on the hand-off, but the crosstalk table does not.
The fill bound (`make fill-bound`) misses setup in mode `shift` and meets every other target, the power among them, and the kit's density configuration fails on M2Fil.h beside the chip's TM2.c.
`make signoff SIGNOFF_FLAGS=--record`, one command from a clean checkout of commit 7792657, gave SIGNOFF PASS for `signoff/ceq.toml` (29 checks) and `signoff/ceq_eco.toml` (31 checks, with `--record`) and ended with an error on the crosstalk table alone, in the bound and in the own checks.
Each miss stands in `signoff/pending` with its figure and cause, and is listed under What is open.

The block is the frozen design's layout with the AXI slave's fix made in the metal layers alone.
The slave takes an access only at an edge where its ready and the valids are both high, so a write that the AXI reset withdrew before its handshake is not performed, and the register version in `ID` is 3 (*sweetpea-ceq design review*, R40).
The RTL of `rtl/` is the frozen design (commit 82ceb01; *sweetpea-ceq design plan*, section RTL freeze), and `make` builds its layout to `build/ceq`, the base layers of the hand-off; its views have the checksums of release 1.5's (`runs/r19_view_checksums.txt`).
The fix is the metal-only change `eco/axi_handshake`: `rtl.patch` is the fix in the RTL, applied to copies for the hand-off's synthesis, bench and sign-off and for any build with another `TAPS` value, and `change.tcl` makes it on 14 spare cells and the tie cells of `ID` bit 8 of that layout's final database.
The change's nets are routed with every other net's wires held as the frozen layout has them; three nets whose wires blocked the change's pins were routed again with them (*sweetpea-ceq integration notes*, section Metal-only changes).
The hand-off is that changed database, `build/ceq_eco`, with its filled GDS and views, judged by `signoff/ceq_eco.toml` against the patched RTL, with the base layers, ports, pins, outline and clock tree held to the frozen design's.
Every figure below comes from run r23, the hand-off build, unless the run column says otherwise; it names the script or configuration that gave it.

| target | specification | measured | run |
|---|---|---|---|
| AXI slave | an access only at an edge where ready and valid are both high; a write whose handshake the AXI reset prevented is not performed | the bench's `reset_axi` runs withdraw a read and writes before their handshake, with other values on the master's lines, and find no register changed, on the patched RTL and both netlists of the hand-off; `rtl` and `equiv` hold the changed layout's netlist to the patched RTL and its synthesis | r23, `signoff/ceq_eco.toml` (`bench`, `gatesim`, `rtl`, `equiv`); `make taps-check TAPS=3` for the three-tap build |
| memory test | every word and bit of the eight SRAMs by March C- with both backgrounds and the mask element; every injected fault flagged on its own macro, no fault-free macro flagged; the specification's test time | all eight macros tested; every fault class of the work list flagged on its macro with the right first failure, on every macro, in the main bench's twelve runs and the memory-test bench's twelve; 26,629 cycles from the start to DONE | r23, bench and memory-test bench (*sweetpea-ceq verification*, section Memory test) |
| memory test cells | at most 3,000 cells and 50,000 um2 at synthesis | 2,719 cells and 40,727 um2 (controller 435 cells, collars 246 to 318 each) | r22, `make test-cells` (the same RTL) |
| core clock | 100 MHz at slow corner, 0.3 ns setup uncertainty, 5% derates; func at least +0.8 ns and shift at least +0.1 ns with the fill at its bound | setup slack +1.502 ns (func) and +0.094 ns (shift); +1.469 ns and **+0.039 ns (shift), missed**, with the fill at its bound | r23, `make fill-bound` |
| AXI clock | 50 MHz, synchronous to the core clock | met in the same run | r23 |
| hold | 50 ps uncertainty, met at slow, typical and fast corners | +0.250 ns, +0.155 ns and +0.092 ns; +0.299, +0.180 and +0.097 ns with the fill at its bound | r23, `make fill-bound` |
| crosstalk | under the bound with the fill at its bound, setup at least 0 in func and shift at the slow corner, hold at least 0 at every corner, judged and in the flow's own reading | setup +0.314 ns judged and **-0.013 ns in the flow's reading (func), missed**, **-0.401 ns and -0.486 ns (shift), missed**; hold +0.080 and +0.050 ns (slow), +0.054 and +0.035 ns (typical), +0.047 and +0.034 ns (fast) | r23, `make si-bound` |
| clock nets | every clock net on a non-default rule of at least twice the least spacing | all 519 nets above the leaves and all 684 leaf nets at twice the least spacing | r23, `scripts/check_clocks.tcl`, `make clock-spacing` |
| throughput | at least 1,000 REs per 1,000 cycles inside an output burst | 1,000, and 1,000 after a memory test | r23, bench workload runs |
| delay-buffer read to east output register | at most 9 cycles | 8 cycles from the address launch | r23, `scripts/check_latency.tcl` |
| stage slack on that path after routing | at least 0.5 ns | 1.203 ns at the worst of seven stages (stage 4), with the sign-off parasitics | r23, `scripts/check_latency.tcl` |
| register loads | at most 24 per datapath and test register | 24 at most over all 3,065 datapath registers of the plan's register-class table, the memory test's among them, with 86 clones of 81 sources in `runs/r23_clones.txt` | r23, `scripts/check_loads.tcl` |
| SRAM clock lead | 0.3 to 0.5 ns ahead of the register mean, slow corner | 0.399 to 0.472 ns, all eight | r23, `scripts/check_clocks.tcl` |
| `clk_core` register skew | at most 0.25 ns at the slow corner, insertion delay at most 2.807 ns | 0.192 ns, insertion delay 2.099 to 2.291 ns (mean 2.194 ns) | r23, `scripts/check_clocks.tcl` |
| `clk_axi` mean | within 0.1 ns of `clk_core`'s | 2.169 ns, 0.025 ns before `clk_core`'s | r23, `scripts/check_clocks.tcl` |
| clock pins | slew at most 150 ps at the typical corner | 102 ps at worst (103 ps with the fill at its bound) | r23 |
| cells | about 30,000 placed | 40,395 routed with clock trees, hold buffers of the repair under the crosstalk bound, the memory test, 117 spare cells and 677 tie cells; synthesis 29,975 for the frozen design and 30,007 for the patched RTL | r23 |
| spare cells | at most 1% of the standard-cell area | 117 cells and 24 tie cells of their own in eleven clusters, 2,324 um2, 0.43%; 14 of them carry the change, 103 are free | r23 |
| outline | rectangle 1.6:1, long side east-west, die at most 3,000,000 um2 | core 2135.04 x 1334.34 um (1.600), die 2155.20 x 1357.02 um, 2,924,650 um2 | r23 |
| utilization | 54% at the floorplan, macros counted, 54.0 to 55.0% with spares | 54.67% at the floorplan, 54.75% with the spares, 60.52% routed | r23 |
| pins | stream in west, stream out east, the rest north, in their order | held by `scripts/check_floorplan.tcl`, in the order of *sweetpea-ceq integration notes*, at the places of `runs/r23_pins.rst` | r23 |
| routing layers | signals Metal1 to Metal5, grid TopMetal1, nothing on TopMetal2 | signals Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1, nothing on TopMetal2 | r23 |
| static IR drop | at most 3% per rail | 0.070% (0.84 mV) at worst, fed at the chip's TopMetal2 crossings | r23 |
| current density | at most the kit's limit on every segment and via of both rails | worst 0.161 of the limit (VSS Metal1); every current could grow 6.2 times | r23, `scripts/check_current_density.py` |
| power | at most 29.2 mW at the typical corner on the workload run | 28.76 mW (SRAMs 15.12, clock network 4.07, flops 5.41, other logic 4.15, of which leakage 0.01); 28.91 mW with the fill at its bound; 42.41 mW during a memory test (SRAMs 28.89 mW), with IR drop and current density scaled from it to 0.103% and 0.237 of the limit | r23, `make fill-bound`, `make test-power` |
| DRC and LVS | the kit's decks, no waiver, with the fill | clean on the filled GDS, with the kit's main deck and extra rules | r23 |
| density | the kit's density rules on the filled block, TopMetal2's aside | **missed on M2Fil.h**, Metal2 24.35% in the 800 um window at (800, 400) against 25%; every other rule passes, the global minima of 35% on Metal1 to Metal5 among them; TopMetal2 0.00%, the chip's (TM2.c) | r23, `signoff/ceq_density.toml`, `make density-windows` |
| scan hand-off | chains, shift settings and shift-mode timing views for the chip's test | eight chains (491, 506, 492, 503, 501, 510 and 489 flops on `clk_core`, 79 on `clk_axi`) in `views/ceq_scan_chains.txt`, held to the netlist by the scan shift check; `views/ceq_shift_slow.lib` and `views/ceq_shift_fast.lib`; no ATPG run | r23, `scripts/check_scan_shift.py` |

The sign-off SDCs set no slew limit of their own on clock paths, so the clock-pin slew is judged by the sign-off command's limit of 150 ps at the typical corner and by Liberty's limits at every corner.
The routed cell count is above the specification's estimate of about 30,000: the clones, the repair buffers, the clock trees, the read paths held beside their banks, the memory test and the spare cells add to it, and no logic was cut or added to move it.

## What is open

Each of the first four stands in `signoff/pending` with its figure.

- Setup under the crosstalk bound with the fill at its bound: in mode `func` +0.314 ns judged but -0.013 ns in the flow's own reading, and in mode `shift` -0.401 ns judged and -0.486 ns in the flow's reading, against 0 (`si`). The `shift` path is the reset tree's recovery path from `rst_core_n` through the synchronizers' bypass under the reset pins' 5 ns bound, whose long nets take most of the coupling, and the `func` path runs from `u_time_interpolator.product_i[1]` to `h_i_copy2[0]`; four attempts have missed them (`runs/r22_release.rst`, section Crosstalk).
- With the fill at its bound, setup in mode `shift` is +0.039 ns against +0.1 ns, on the same reset path (`fill_bound`); the best figure reached, +0.070 ns on run r20's layout, missed the power target.
- The kit's Metal2 minimum of 25% in an 800 um window (M2Fil.h) fails at 24.35% in the window at (800, 400) um, over the island's gap and the read-path bands beside it; four fills have missed it, and the best figure is release 1.6.1's 24.39% (`runs/r22_release.rst`, section Fill and density).
- TM2.c, the kit's global TopMetal2 density rule, fails at 0.00% on the block alone: TopMetal2 is the chip's layer, and the row stands for the chip to meet.
- The neighbours' acceptance: the block's job ends when the resource-element demapper (west) and the LLR demapper (east) accept its pin order and latency (*sweetpea-ceq integration notes*); neither acceptance is on record.
- No ATPG has been run and the stuck-at coverage is not measured, since no ATPG tool is installed. The memory test covers the SRAMs and the logic in front of their inputs, but shorts between two data nets of one SRAM that always carry one value are not found, and the memory-test bench runs only inside the sign-off command's coverage and mutant checks, not at a release.
- The bench's cases are written for four taps, so the sign-off runs no bench on the three-tap build. `make taps-check TAPS=3` runs three of the bench's runs there on cases written for three taps, without the fault on history bank 3, which that build lacks.
- Crosstalk is bounded, not analysed: glitches and aggressors faster than their victims are left out, and the clock nets' coupling is an assumed share (0.387).
- The sign-off command holds nets with a non-default rule to the LEF's spacing, not to the rule's; `make clock-spacing` measures the clock wires' spacing, without vias, cell pins or the power grid.
- The metal-only change `eco/rehearsal`, a trial change of `ID` and `MARKER_ERROR` reporting, is not part of the hand-off and stays outside the build and CI; it runs at commit 82ceb01 (`make rehearsal` there), where it ended SIGNOFF FAIL on `coverage` and `mutants` alone, since that commit's ECO configuration does not hand the changed design's `+id_version=3` to the memory-test bench.
- The ECO's last round is checked by nothing before sign-off; a fourth round, which buffered an SRAM pin left over its slew limit in trial r18i, is not in the flow.
- Signal nets are not judged for current density: the kit gives no RMS or peak limit; the memory test's IR drop and current density are scaled from the functional run, not analysed.
- The fill's bound comes from the flow's extraction, with the fill taken as ground, not from the sign-off command's with floating fill.
- The fill check trusts the keep-out wires that the fill stage wrote, and an ECO's refill can move filler shapes beyond the wires that it touches.
- The change routes around the frozen layout's wires as they are read back from its DEF, and three nets that blocked its pins (`net25567`, `_20923_`, `_20927_`) were routed again; beside the register file's spares, 2.9 um of the clock leaf net `clknet_leaf_48_clk_core_regs` on Metal2 lies closer than twice the least spacing to the new wires, since its rule's halo blocked their pins there.
- The three spare gates of `bresp[1]` stand in the pass-control cluster, 356 to 461 um from the nets that they join, since the register file's cluster had no more of their cells; an earlier draw of the change put a 458 um net of them over the kit's antenna ratio (run r22, third build); no antenna violation is new in run r23.
- Four control registers drive buffer trees over 24 loads (`runs/r23_control_trees.txt`), and the estimate builder's sign bits are cloned rather than rewritten in the RTL.
- The fix of the congestion reports' file names (R22) has not been seen to act; the ECO's SRAM lead correction lands up to 0.06 ns from its estimate.
- Spare flops are held in place only by their FIRM status; the LEF's antenna figures are checked for presence and sign, not value; a stricter antenna deck than the kit's has not been run.
- The locked `cells = 60000` is twice the specification's estimate of about 30,000.
- Some own-check scripts repeat the same PASS and FAIL lines.

## Using the repository

The tools are the installed Yosys, OpenROAD, KLayout (with its Python module under `$PYTHON_EXE`), Verilator and Python 3, the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off and must be installed on the machine.
`build/` holds every generated file and may be a link to a larger disk.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the bench and the memory-test bench on the hand-off's RTL (the frozen RTL of `rtl/` with the patch of `eco/axi_handshake`) with coverage and mutants through `signoff`, the delay-buffer read check, the memory test's cells at synthesis, the flow through global placement with its checks and `signoff run --early`, and `make taps-check TAPS=3` |
| `make test-cells` | the memory test's controller and collars synthesized with the hierarchy kept, against their budget of 3,000 cells and 50,000 um2 |
| `make test-power` | the power during a memory test on the hand-off layout, and the IR drop and current density scaled from it; after `make signoff` |
| `make cases` | writes the bench cases in `tests/cases/` again from the model |
| `make place` | synthesis, floorplan, scan swap, power grid, placement and repair |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the frozen design's flow to GDS and views, the metal-only change `eco/axi_handshake` on its final database with its GDS, fill and views, `signoff run` on both (`signoff/ceq.toml` and `signoff/ceq_eco.toml`), the crosstalk bound, then the project's own checks on the hand-off; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make si-bound` | setup and hold nominal, under the crosstalk bound and under the bound with the fill at its bound, the clock check under the bound, and the share of coupling by net group; after `make signoff` |
| `make fill` | the keep-out wires from the frozen design's final database and its filled GDS, `build/ceq/6_fill.gds`; `make eco-fill` fills the hand-off's, `build/ceq_eco/6_fill.gds` |
| `make eco-density` | `signoff run signoff/ceq_density.toml --only drc` on the hand-off's filled GDS: the kit's density rules (`make density` on the frozen design's) |
| `make fill-bound` | the fill's effect on timing and power, with the fill as grounded metal, against the targets; after `make signoff` |
| `make density-windows` | density by layer over the die and at the least and greatest 800 um window, for the integration notes |
| `make own-checks` | the project's own checks on the final layout and the sign-off run's reports, current density in the power grid and the crosstalk table among them, and `make own-checks-bad` shows each failing on its bad input (after `make fill-bound`) |
| `make taps-check TAPS=3` | the bench's registers run and its two `reset_axi` runs on the three-tap build's RTL as `make TAPS=3 synth` reads it (the package with `TAPS` = 3 and the patch of `eco/axi_handshake`, on copies in `build/ceq_taps3`), with cases written for three taps |
| `make check-reads` | every bench run again with a count of the delay-buffer macro reads, which must not read a word twice in a pass (also part of `make own-checks`) |
| `make check-views` | reads each hand-off SDC alone with the hand-off netlist and SPEF in a fresh OpenROAD session, and checks the LEF abstract's antenna figures, clock pins and obstructions (also part of `make own-checks`) |
| `make clone-report`, `make pin-table`, `make view-table` | the clone report, the stream pin tables and the Liberty view table from the final database and views |
| `make control-trees` | the buffer trees of the control registers over 24 loads, with their slack at the slow corner from the sign-off parasitics |
| `make views-commit` | copies the LEF, the Liberty views and the scan chain description into `views/` |
| `make clock-spacing` | the routed clock wires' spacing to other nets' wires, by layer, against the clock rule |
| `make view-checksums` | the SHA-256 of every hand-off view |
| `make compare-paths` | the worst setup paths in the flow's timing session and in the sign-off command's, side by side, after `make signoff` |
| `make eco-metal` | the metal-only ECO `eco/$ECO` (default `axi_handshake`, the hand-off) on the final database of `build/ceq`, routed, extracted and written to `build/ceq_eco` |
| `make eco-signoff` | the ECO's GDS, its fill and views and the synthesis of its patched RTL, then `signoff run signoff/ceq_eco.toml` |
| `make eco-fill-compare` | the ECO's filler shapes against the base's, by layer |
| `make rehearsal` | the base build to GDS, then the trial ECO `eco/rehearsal` and its sign-off; it is not part of the hand-off and runs at commit 82ceb01 |
| `make power-sources` | writes the IR check's feed points in `signoff/ceq_common.toml` from the power grid |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of `ceq`, one module per file |
| `model/` | the bit-exact Python model, its tests and the case generator |
| `tb/` | the self-checking testbench, its second top for the memory-test runs, the SRAM models with their fault hooks, the top of the delay-buffer read check and the scan and four-state benches |
| `tests/cases/` | generated bench cases and the bad inputs of the project's own checks |
| `constraints/` | SDC by mode and interface |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | the project's own checks, the fill bound and density reports, and the layout pictures |
| `signoff/` | the sign-off configurations of the block, of its ECO build and of the kit's density rules, the settings that they share, the specification's limits and the open items |
| `eco/` | metal-only changes, a folder each: the connections on spare and tie cells, the RTL patch that they stand for and the bench plusargs of the changed design |
| `doc/` | the specification, the interface, the verification plan and the design review |
| `views/` | the hand-off LEF abstract, the Liberty views of modes `func` and `shift` at the slow and fast corners, and the scan chain description, each naming its generator and run in its first line |
| `runs/` | the run table and the records of runs that decided something |
