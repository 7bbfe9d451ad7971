# sweetpea-ceq

sweetpea-ceq is the repetition channel-estimation and combining block of an NB-IoT/LTE-M modem.
It sits between the resource-element demapper (west) and the LLR demapper (east), estimates the channel from the reference REs of each group of repeated subframes, equalizes every data RE and adds the results over all repetitions of a transmission.
It is one flat hard macro, `ceq`, in IHP SG13G2 at 100 MHz (slow corner, 1.08 V, 125 C), built with four taps and eight SRAMs, configured over AXI4-Lite.

![Routed layout, run r16, each history bank and its read path in a colour of its own, the spare cells and ID straps in black](runs/r16_routed.png)

![Metal3 of the filled GDS, run r16, 80 um square round (1700, 200) um: wires in grey, clock wires in red with the fill 2 um clear of them, filler shapes in blue, an SRAM below](runs/r16_fill_metal3.png)

Release 1.3 adds fill to release 1.2.1 and keeps its function, RTL, targets, outline, pins and ECO readiness.
The block's LEF blocks Metal1 to TopMetal1 over the whole die, so the chip's fill cannot enter it; a fill stage now puts filler shapes on Metal1 to Metal5, TopMetal1 and, outside the cells, Activ, clear of the clock trees, the critical paths and the delay-buffer read paths and never on TopMetal2 (*sweetpea-ceq design plan*, section Fill).
The filled GDS is the hand-off GDS, and the sign-off command's DRC and LVS read it.
Release 1.3 is commit d1234c7, the commit on which its release sign-off ran.
Run r16 built it in a clean checkout with an empty build folder and ran the whole sign-off, which ended SIGNOFF PASS with 30 checks passing on the filled GDS, and every one of the project's own checks passed in the same run, the new fill check among them (`runs/r16_release.rst`).
`signoff run signoff/ceq.toml --release` on the same build took 577 s and ended SIGNOFF PASS with 31 checks, so the block is **signed off** at release 1.3.
The record run's DRC ran the kit's main deck and its extra rules, 862 rules, and the release run the main deck's 590, as the sign-off command does for a release of over 10,000 cells, both on the filled GDS and with no marker counted.
The kit's density rules run in a configuration of their own, `signoff/ceq_density.toml`, since its TopMetal2 rules are the chip's: on the filled GDS every density rule passes except TM2.c, the global TopMetal2 minimum, at 0.00%, which stands in `signoff/pending` as the chip's rule.
The release configuration `signoff/ceq.toml` stays the plain block's: it runs DRC and LVS on the filled GDS without the density rules.
The sign-off parasitics leave the fill out, since every extraction reads the database; `make fill-bound` bounds its effect with the fill as grounded metal, and every timing and power target holds at that bound (`runs/r16_fill_bound.txt`).
The metal-only rehearsal, repeated on the filled release (run r16r), fills the ECO's GDS again (`runs/eco_rehearsal.rst`); it is a trial, and nothing of it is released.
RTL freeze is declared at commit b8ee500, the four-tap RTL; release 1.1 changed the delay buffer after it, and release 1.2 moved the `ID` fields into their strap module, each for a reason that its commit names; releases 1.2.1 and 1.3 leave the RTL unchanged.
Release 1.2.1 (commit 3cb8a2d, run r15) is superseded by release 1.3: it carried no fill (*sweetpea-ceq design review*, R25).
Figures come from run r16 unless a row names another; the flow's stages are those of run r15, so its database and sign-off figures are r15's.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz at slow corner, 0.3 ns setup uncertainty, 5% derates | setup slack +0.855 ns (func), +0.188 ns (shift), extracted; +0.839 ns and +0.167 ns with the fill at its bound | r16, `make fill-bound` |
| AXI clock | 50 MHz, synchronous to the core clock | met in the same run | r16 |
| hold | 50 ps uncertainty, met at slow, typical and fast corners | +0.167 ns, +0.102 ns and +0.062 ns; +0.175, +0.105 and +0.064 ns with the fill at its bound | r16, `make fill-bound` |
| throughput | at least 1,000 REs per 1,000 cycles inside an output burst | 1,000 | bench, workload run |
| delay-buffer read to east output register | at most 9 cycles | 8 cycles from the address launch | r16, `scripts/check_latency.tcl` |
| stage slack on that path after routing | at least 0.5 ns | 0.553 ns at the worst of seven stages (stage 3), with the sign-off parasitics; 0.537 ns with the fill at its bound (the flow's extraction: 0.566 ns without the fill, 0.550 ns with it) | r16, `scripts/check_latency.tcl`, `make fill-bound` |
| register loads | at most 24 per datapath register | 24 at most over all 2,647 datapath registers of the plan's register-class table (twelve units, stream input to stream output, RS accumulator, estimate builder, register file and AXI slave included), with 93 clones of 83 sources listed against their sources in `runs/r16_clones.txt`; three control registers over 24 loads drive buffer trees with over 2 ns of setup slack (`runs/r15_control_trees.txt`, the same trees) | r16, `scripts/check_loads.tcl` |
| SRAM clock lead | 0.3 to 0.5 ns ahead of the register mean, slow corner | 0.358 to 0.478 ns, all eight; 0.363 to 0.471 ns with the fill at its bound | r16, `scripts/check_clocks.tcl`, `make fill-bound` |
| `clk_core` register skew | at most 0.25 ns at the slow corner, insertion delay at most 2.807 ns | 0.198 ns, insertion delay 2.205 to 2.403 ns (mean 2.282 ns), the 23 spare flops among the registers; 0.198 ns and 2.214 to 2.413 ns with the fill at its bound | r16, `scripts/check_clocks.tcl`, `make fill-bound` |
| `clk_axi` mean | within 0.1 ns of `clk_core`'s | 2.259 ns, 0.023 ns before `clk_core`'s; 0.027 ns before with the fill at its bound | r16, `scripts/check_clocks.tcl`, `make fill-bound` |
| clock pins | slew at most 150 ps at the typical corner | 113 ps at worst; 115 ps with the fill at its bound | r16, `make fill-bound` |
| cells | about 30,000 placed | 35,910 routed with clock trees, hold and pin buffers, 117 spare cells and 676 tie cells (35,117 without both) | r16 |
| spare cells | at most 1% of the standard-cell area | 117 cells and 24 tie cells of their own in eleven clusters, 2,324 um2, 0.47% | r16 |
| outline | rectangle 1.6:1, long side east-west | core 2109.60 x 1319.22 um (1.599), die 2129.76 x 1341.90 um, 2,857,925 um2 against at most 2,891,000, as in release 1.1 | r16 |
| utilization | 54% at the floorplan, macros counted, 54.0 to 55.0% with spares | 54.61% at the floorplan, 54.69% with the spares, 58.98% routed | r16 |
| pins | stream in west, stream out east, the rest north | held by `scripts/check_floorplan.tcl`, north pins in the order of *sweetpea-ceq integration notes*, the pin table unchanged since r11 | r16 |
| routing layers | signals Metal1 to Metal5, grid TopMetal1, nothing on TopMetal2 | signals Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1, nothing on TopMetal2 | r16 |
| static IR drop | at most 3% per rail | 0.062% (0.75 mV) on VDD and 0.086% (1.03 mV) on VSS, fed at the chip's TopMetal2 crossings | r16 |
| power | at most 29.2 mW at the typical corner on the workload run | 29.03 mW (SRAMs 15.12, clock network 4.58, flops 5.48, other logic 3.85, of which leakage 0.01); 29.145 mW with the fill at its bound | r16, `make fill-bound` |
| DRC and LVS | the kit's decks, no waiver, with the fill | clean on the filled GDS, with the kit's main deck and extra rules | r16 |
| density | the kit's density rules on the filled block, TopMetal2's aside | every rule passes; over the die Activ 37.77%, GatPoly 21.23%, Metal1 to Metal5 36.89, 35.55, 36.70, 36.97 and 36.33%, TopMetal1 28.57%; least 800 um window 26.39% (Metal2); TopMetal2 0.00%, the chip's (TM2.c open in `signoff/pending`) | r16, `signoff/ceq_density.toml` |
| hand-off LEF | antenna figures on every signal pin, clock pins marked, every layer blocked | 134 inputs with gate area, 117 outputs with diffusion area, `clk_core` and `clk_axi` `USE CLOCK`, Metal1 to TopMetal1 blocked over the die | r16, `make check-views` |

The sign-off SDCs set no slew limit of their own on clock paths, so the clock-pin slew is judged by the sign-off command's limit of 150 ps at the typical corner and by Liberty's limits at every corner.
The routed cell count is above the specification's estimate of about 30,000: the clones, the repair buffers, the clock trees, the read paths held beside their banks and the spare cells add to it, and no logic was cut or added to move it; synthesis gives 27,810 cells.

## Using the repository

The tools are the installed Yosys, OpenROAD, KLayout (with its Python module under `$PYTHON_EXE`), Verilator and Python 3, the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off and must be installed on the machine.
`build/` holds every generated file and may be a link to a larger disk.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the bench on the RTL with coverage and mutants through `signoff`, the delay-buffer read check, and the flow through global placement with its checks and `signoff run --early` |
| `make cases` | writes the bench cases in `tests/cases/` again from the model |
| `make place` | synthesis, floorplan, scan swap, power grid, placement and repair |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the whole flow to GDS and views, `signoff run signoff/ceq.toml`, then the project's own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make fill` | the keep-out wires from the final database and the filled GDS, `build/ceq/6_fill.gds` |
| `make density` | `signoff run signoff/ceq_density.toml --only drc`: the kit's density rules on the filled GDS (`make eco-density` on the ECO's) |
| `make fill-bound` | the fill's effect on timing and power, with the fill as grounded metal, against the targets; after `make signoff` |
| `make density-windows` | density by layer over the die and at the least and greatest 800 um window, for the integration notes |
| `make own-checks` | the project's own checks on the final layout, and `make own-checks-bad` shows each failing on its bad input (after `make fill-bound`) |
| `make check-reads` | every bench run again with a count of the delay-buffer macro reads, which must not read a word twice in a pass (also part of `make own-checks`) |
| `make check-views` | reads each hand-off SDC alone with the hand-off netlist and SPEF in a fresh OpenROAD session, and checks the LEF abstract's antenna figures, clock pins and obstructions (also part of `make own-checks`) |
| `make clone-report`, `make pin-table`, `make view-table` | the clone report, the stream pin tables and the Liberty view table from the final database and views |
| `make control-trees` | the buffer trees of the control registers over 24 loads, with their slack at the slow corner from the sign-off parasitics |
| `make views-commit` | copies the LEF and Liberty views into `views/` |
| `make eco-metal` | the metal-only ECO `eco/$ECO` (default `rehearsal`) on the final database of `build/ceq`, routed, extracted and written to `build/ceq_eco` |
| `make eco-signoff` | the ECO's GDS, its fill and views and the synthesis of its patched RTL, then `signoff run signoff/ceq_eco.toml` |
| `make eco-fill-compare` | the ECO's filler shapes against the base's, by layer |
| `make rehearsal` | the base build to GDS, then the trial ECO `eco/rehearsal` and its sign-off |
| `make power-sources` | writes the IR check's feed points in `signoff/ceq_common.toml` from the power grid |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of `ceq`, one module per file |
| `model/` | the bit-exact Python model, its tests and the case generator |
| `tb/` | the self-checking testbench, the top of the delay-buffer read check and the scan and four-state benches |
| `tests/cases/` | generated bench cases and the bad inputs of the project's own checks |
| `constraints/` | SDC by mode and interface |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | the project's own checks, the fill bound and density reports, and the layout pictures |
| `signoff/` | the sign-off configurations of the block, of its ECO build and of the kit's density rules, the settings that they share, the specification's limits and the open items |
| `eco/` | metal-only changes, a folder each: the connections on spare and tie cells, the RTL patch that they stand for and the bench plusargs of the changed design |
| `doc/` | the specification, the interface, the verification plan and the design review |
| `views/` | the hand-off LEF abstract and the slow and fast Liberty views, each naming its generator and run in its first line |
| `runs/` | the run table and the records of runs that decided something |
