# sweetpea-ceq

sweetpea-ceq is the repetition channel-estimation and combining block of an NB-IoT/LTE-M modem.
It sits between the resource-element demapper (west) and the LLR demapper (east), estimates the channel from the reference REs of each group of repeated subframes, equalizes every data RE and adds the results over all repetitions of a transmission.
It is one flat hard macro, `ceq`, in IHP SG13G2 at 100 MHz (slow corner, 1.08 V, 125 C), built with four taps and eight SRAMs, configured over AXI4-Lite.

![Routed layout, run r13, each history bank and its read path in a colour of its own](runs/r13_routed.png)

Release 1.1 is commit 9568344.
Run r13 built it from a clean checkout of that commit with an empty build folder and ran the whole sign-off, 2,335 s in all, which ended SIGNOFF PASS with 30 checks passing, and every one of the project's own checks passed in the same run (`runs/r13_release.rst`).
`signoff run signoff/ceq.toml --release` on the same build took 443 s and ended SIGNOFF PASS with 31 checks, so the block is **signed off** at release 1.1.
The kit's extra DRC rules, which the sign-off command leaves out of a release of over 10,000 cells, and its density rules were not run.
Release 1.1 balances the clock trees to 0.20 ns of register skew and takes the power on the workload from 32.7 mW to 28.9 mW (`runs/r13_clock_power.rst`).
RTL freeze is declared at commit b8ee500, the four-tap RTL; release 1.1 changed the delay buffer after it, for the power report of release 1.0, and a later change needs a reason from a report, a review or a failing test.
Figures come from run r13 unless a row names another.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz at slow corner, 0.3 ns setup uncertainty, 5% derates | setup slack +0.950 ns (func), +0.138 ns (shift), extracted | r13 |
| AXI clock | 50 MHz, synchronous to the core clock | met in the same run | r13 |
| hold | 50 ps uncertainty, met at slow, typical and fast corners | +0.204 ns, +0.127 ns and +0.056 ns | r13 |
| throughput | at least 1,000 REs per 1,000 cycles inside an output burst | 1,000 | bench, workload run |
| delay-buffer read to east output register | at most 9 cycles | 8 cycles from the address launch | r13, `scripts/check_latency.tcl` |
| stage slack on that path after routing | at least 0.5 ns | 0.584 ns at the worst of seven stages (stage 2), with the sign-off parasitics | r13, `scripts/check_latency.tcl` |
| register loads | at most 24 per datapath register | 24 at most after cloning, with 89 clones listed against their sources in `runs/r13_clones.txt`; five control registers over 24 loads drive buffer trees | r13, `scripts/check_loads.tcl` |
| SRAM clock lead | 0.3 to 0.5 ns ahead of the register mean, slow corner | 0.401 to 0.473 ns, all eight | r13, `scripts/check_clocks.tcl` |
| `clk_core` register skew | at most 0.25 ns at the slow corner, insertion delay at most 2.807 ns | 0.202 ns, insertion delay 2.264 to 2.466 ns (mean 2.351 ns); 0.499 ns in r11 | r13, `scripts/check_clocks.tcl` |
| `clk_axi` mean | within 0.1 ns of `clk_core`'s | 2.383 ns, 0.032 ns after `clk_core`'s | r13, `scripts/check_clocks.tcl` |
| clock pins | slew at most 150 ps at the typical corner | 104 ps at worst | r13 |
| cells | about 30,000 placed | 36,149 routed with clock trees, hold and pin buffers, 628 of them tie cells (35,521 without) | r13 |
| outline | rectangle 1.6:1, long side east-west | core 2109.60 x 1319.22 um (1.599), die 2129.76 x 1341.90 um, 2,857,925 um2 against at most 2,891,000 | r13 |
| utilization | 54% at the floorplan, macros counted | 54.61% at the floorplan, 59.11% routed | r13 |
| pins | stream in west, stream out east, the rest north | held by `scripts/check_floorplan.tcl`, north pins in the order of *sweetpea-ceq integration notes*, unchanged since r11 | r13 |
| routing layers | signals Metal1 to Metal5, grid TopMetal1, nothing on TopMetal2 | signals Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1, nothing on TopMetal2 | r13 |
| static IR drop | at most 3% per rail | 0.068% (0.81 mV) on VDD and 0.108% (1.30 mV) on VSS, fed at the chip's TopMetal2 crossings | r13 |
| power | at least 10% below release 1.0's 32.74 mW at the typical corner on the workload run | 28.93 mW, 11.6% below (SRAMs 15.13, clock network 4.50, flops 5.36, other logic 3.93, of which leakage 0.01) | r13 |
| DRC and LVS | the kit's decks, no waiver | clean, with the kit's DRC deck | r13 |

The sign-off SDCs set no slew limit of their own on clock paths, so the clock-pin slew is judged by the sign-off command's limit of 150 ps at the typical corner and by Liberty's limits at every corner.
The routed cell count is above the specification's estimate of about 30,000: the clones, the repair buffers, the clock trees and the read paths held beside their banks add to it, and no logic was cut or added to move it; synthesis gives 27,719 cells.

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
| `make check-views` | reads each hand-off SDC alone with the hand-off netlist and SPEF in a fresh OpenROAD session (also part of `make own-checks`) |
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
