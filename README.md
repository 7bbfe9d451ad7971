# sweetpea-ceq

sweetpea-ceq is the repetition channel-estimation and combining block of an NB-IoT/LTE-M modem.
It sits between the resource-element demapper (west) and the LLR demapper (east), estimates the channel from the reference REs of each group of repeated subframes, equalizes every data RE and adds the results over all repetitions of a transmission.
It is one flat hard macro, `ceq`, in IHP SG13G2 at 100 MHz (slow corner, 1.08 V, 125 C), built with four taps and eight SRAMs, configured over AXI4-Lite.

![Routed layout, run r14, each history bank and its read path in a colour of its own, the spare cells and ID straps in black](runs/r14_routed.png)

Release 1.2 is commit c0b1e82.
It keeps the function, targets, outline and pins of release 1.1 and readies the block for what comes after tape-out: eleven clusters of spare gates and scan flops beside the units, the version and `TAPS` fields of `ID` on tie cells of their own, a scripted metal-only ECO stage with its own sign-off configuration, and a LEF abstract with antenna figures on every pin.
Run r14 built it in a clean checkout with an empty build folder, at commits whose inputs to each stage are the same as c0b1e82's (`runs/r14_release.rst`), and ran the whole sign-off, which ended SIGNOFF PASS with 30 checks passing, and every one of the project's own checks passed in the same run (`runs/r14_release.rst`).
`signoff run signoff/ceq.toml --release` on the same build took 478 s and ended SIGNOFF PASS with 31 checks, so the block is **signed off** at release 1.2.
The record run's DRC ran the kit's main deck and its extra rules, 862 rules with no marker; the release run leaves the extra rules out, as the sign-off command does for a release of over 10,000 cells, and neither checked density.
A metal-only rehearsal on the release's database, changing the `ID` version and the interrupt behaviour with five spares, ended SIGNOFF PASS with `frozen` and `rtl` passing against the patched RTL (`runs/eco_rehearsal.rst`, run r14r); it is a trial, and nothing of it is released.
RTL freeze is declared at commit b8ee500, the four-tap RTL; release 1.1 changed the delay buffer after it, and release 1.2 moved the `ID` fields into their strap module, each for a reason that its commit names.
Figures come from run r14 unless a row names another.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz at slow corner, 0.3 ns setup uncertainty, 5% derates | setup slack +0.851 ns (func), +0.193 ns (shift), extracted | r14 |
| AXI clock | 50 MHz, synchronous to the core clock | met in the same run | r14 |
| hold | 50 ps uncertainty, met at slow, typical and fast corners | +0.127 ns, +0.104 ns and +0.055 ns | r14 |
| throughput | at least 1,000 REs per 1,000 cycles inside an output burst | 1,000 | bench, workload run |
| delay-buffer read to east output register | at most 9 cycles | 8 cycles from the address launch | r14, `scripts/check_latency.tcl` |
| stage slack on that path after routing | at least 0.5 ns | 0.538 ns at the worst of seven stages (stage 3), with the sign-off parasitics | r14, `scripts/check_latency.tcl` |
| register loads | at most 24 per datapath register | 24 at most after cloning, with 91 clones listed against their sources in `runs/r14_clones.txt`; five control registers over 24 loads drive buffer trees | r14, `scripts/check_loads.tcl` |
| SRAM clock lead | 0.3 to 0.5 ns ahead of the register mean, slow corner | 0.365 to 0.476 ns, all eight | r14, `scripts/check_clocks.tcl` |
| `clk_core` register skew | at most 0.25 ns at the slow corner, insertion delay at most 2.807 ns | 0.187 ns, insertion delay 2.195 to 2.381 ns (mean 2.282 ns), the 23 spare flops among the registers | r14, `scripts/check_clocks.tcl` |
| `clk_axi` mean | within 0.1 ns of `clk_core`'s | 2.259 ns, 0.023 ns before `clk_core`'s | r14, `scripts/check_clocks.tcl` |
| clock pins | slew at most 150 ps at the typical corner | 112 ps at worst | r14 |
| cells | about 30,000 placed | 35,858 routed with clock trees, hold and pin buffers, 117 spare cells and 676 tie cells (35,065 without both) | r14 |
| spare cells | at most 1% of the standard-cell area | 117 cells and 24 tie cells of their own in eleven clusters, 2,324 um2, 0.47% | r14 |
| outline | rectangle 1.6:1, long side east-west | core 2109.60 x 1319.22 um (1.599), die 2129.76 x 1341.90 um, 2,857,925 um2 against at most 2,891,000, as in release 1.1 | r14 |
| utilization | 54% at the floorplan, macros counted, 54.0 to 55.0% with spares | 54.61% at the floorplan, 54.69% with the spares, 58.95% routed | r14 |
| pins | stream in west, stream out east, the rest north | held by `scripts/check_floorplan.tcl`, north pins in the order of *sweetpea-ceq integration notes*, the pin table unchanged since r11 | r14 |
| routing layers | signals Metal1 to Metal5, grid TopMetal1, nothing on TopMetal2 | signals Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1, nothing on TopMetal2 | r14 |
| static IR drop | at most 3% per rail | 0.075% (0.90 mV) on VDD and 0.092% (1.10 mV) on VSS, fed at the chip's TopMetal2 crossings | r14 |
| power | at most 29.2 mW at the typical corner on the workload run | 28.96 mW (SRAMs 15.12, clock network 4.50, flops 5.48, other logic 3.85, of which leakage 0.01); 28.93 mW in release 1.1 | r14 |
| DRC and LVS | the kit's decks, no waiver | clean, with the kit's main deck and extra rules | r14 |
| hand-off LEF | antenna figures on every signal pin, clock pins marked, every layer blocked | 134 inputs with gate area, 117 outputs with diffusion area, `clk_core` and `clk_axi` `USE CLOCK`, Metal1 to TopMetal1 blocked over the die | r14, `make check-views` |

The sign-off SDCs set no slew limit of their own on clock paths, so the clock-pin slew is judged by the sign-off command's limit of 150 ps at the typical corner and by Liberty's limits at every corner.
The routed cell count is above the specification's estimate of about 30,000: the clones, the repair buffers, the clock trees, the read paths held beside their banks and the spare cells add to it, and no logic was cut or added to move it; synthesis gives 27,810 cells.

## Using the repository

The tools are the installed Yosys, OpenROAD, Verilator and Python 3, the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off and must be installed on the machine.
`build/` holds every generated file and may be a link to a larger disk.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the bench on the RTL with coverage and mutants through `signoff`, the delay-buffer read check, and the flow through global placement with its checks and `signoff run --early` |
| `make cases` | writes the bench cases in `tests/cases/` again from the model |
| `make place` | synthesis, floorplan, scan swap, power grid, placement and repair |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the whole flow to GDS and views, `signoff run signoff/ceq.toml`, then the project's own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make own-checks` | the project's own checks on the final layout, and `make own-checks-bad` shows each failing on its bad input |
| `make check-reads` | every bench run again with a count of the delay-buffer macro reads, which must not read a word twice in a pass (also part of `make own-checks`) |
| `make check-views` | reads each hand-off SDC alone with the hand-off netlist and SPEF in a fresh OpenROAD session, and checks the LEF abstract's antenna figures, clock pins and obstructions (also part of `make own-checks`) |
| `make clone-report`, `make pin-table`, `make view-table` | the clone report, the stream pin tables and the Liberty view table from the final database and views |
| `make views-commit` | copies the LEF and Liberty views into `views/` |
| `make eco-metal` | the metal-only ECO `eco/$ECO` (default `rehearsal`) on the final database of `build/ceq`, routed, extracted and written to `build/ceq_eco` |
| `make eco-signoff` | the ECO's GDS and views and the synthesis of its patched RTL, then `signoff run signoff/ceq_eco.toml` |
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
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configurations of the block and of its ECO build, the settings that they share, and the specification's limits |
| `eco/` | metal-only changes, a folder each: the connections on spare and tie cells, the RTL patch that they stand for and the bench plusargs of the changed design |
| `doc/` | the specification, the interface, the verification plan and the design review |
| `views/` | the hand-off LEF abstract and the slow and fast Liberty views, each naming its generator and run in its first line |
| `runs/` | the run table and the records of runs that decided something |
