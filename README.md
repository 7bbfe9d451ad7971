# sweetpea-ceq

sweetpea-ceq is the repetition channel-estimation and combining block of an NB-IoT/LTE-M modem.
It sits between the resource-element demapper (west) and the LLR demapper (east), estimates the channel from the reference REs of each group of repeated subframes, equalizes every data RE and adds the results over all repetitions of a transmission.
It is one flat hard macro, `ceq`, in IHP SG13G2 at 100 MHz (slow corner, 1.08 V, 125 C), built with four taps and eight SRAMs, configured over AXI4-Lite.

![Routed layout, run r09, each history bank and its read path in a colour of its own](runs/r09_routed.png)

The block is **not signed off**.
Run r09 built it from a clean checkout of commit 690e18f and ran the whole sign-off, which ended SIGNOFF FAIL: 26 checks pass, DRC, LVS, setup and hold in both modes at three corners among them, and two checks fail.
Six register clock pins are over the 150 ps clock-slew limit at the typical corner (383 ps at worst), all below one small clock gate whose clones the layout placed far from it.
The comparison of the final netlist with the RTL passes its random runs but not its proofs, most likely because synthesis now removes registers that take a reset and never leave it, which is not yet shown.
Among the project's own checks, two SRAM clock leads are outside their window.
Each miss stands in `signoff/pending` with its figure and cause, and `runs/r09_signoff.rst` gives the details.
RTL freeze is declared at commit b8ee500, the four-tap RTL: a later change to the RTL needs a reason from a report, a review or a failing test.
Figures come from run r09 unless a row names another.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz at slow corner, 0.3 ns setup uncertainty, 5% derates | setup slack +0.471 ns (func), +0.232 ns (shift), extracted | r09 |
| AXI clock | 50 MHz, synchronous to the core clock | met in the same run | r09 |
| hold | 50 ps uncertainty, met at slow, typical and fast corners | +0.032 ns, +0.036 ns and +0.054 ns | r09 |
| throughput | at least 1,000 REs per 1,000 cycles inside an output burst | 1,000 | bench, workload run |
| delay-buffer read to east output register | at most 9 cycles | 8 cycles from the address launch | r09, `scripts/check_latency.tcl` |
| stage slack on that path after routing | at least 0.5 ns | 0.588 ns at the worst of seven stages, with the sign-off parasitics | r09, `scripts/check_latency.tcl` |
| register loads | at most 24 per datapath register | 24 at most after cloning, with 99 clones listed against their sources in `runs/r09_clones.txt` | r09, `scripts/check_loads.tcl` |
| SRAM clock lead | 0.3 to 0.5 ns ahead of the register mean, slow corner | **missed**: six of eight between 0.328 and 0.468 ns, delay buffer 0 at 0.171 ns and combiner 1 at 0.513 ns | r09, `scripts/check_clocks.tcl` |
| clock trees | recorded | `clk_core` insertion delay 2.10 to 2.74 ns (mean 2.32 ns, skew 0.65 ns) at the slow corner, `clk_axi` mean within 0.10 ns of it | r09, `scripts/clock_arrivals.tcl` |
| clock pins | slew at most 150 ps at the typical corner | **missed**: 383 ps at six pins | r09 |
| cells | about 30,000 placed | 34,622 after placement and repair (r06), 36,316 routed with clock trees, hold and pin buffers, 612 of them tie cells | r06, r09 |
| outline | rectangle 1.6:1, long side east-west | core 2109.60 x 1319.22 um (1.599), die 2129.76 x 1341.90 um, 2,857,925 um2 against at most 2,891,000 | r09 |
| utilization | 54% at the floorplan, macros counted | 54.61% at the floorplan, 59.68% routed | r09 |
| pins | stream in west, stream out east, the rest north | held by `scripts/check_floorplan.tcl`, north pins in the order of *sweetpea-ceq integration notes* | r09 |
| routing layers | signals Metal1 to Metal5, grid TopMetal1, nothing on TopMetal2 | signals Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1, nothing on TopMetal2 | r09 |
| static IR drop | at most 3% per rail | 0.070% (0.84 mV) on VDD and 0.063% (0.76 mV) on VSS, fed at the chip's TopMetal2 crossings | r09 |
| power | no target | 32.3 mW at the typical corner on the workload run | r09 |
| DRC and LVS | the kit's decks, no waiver | clean, 862 rules of the kit's DRC deck | r09 |

The sign-off SDCs set no slew limit of their own on clock paths, so the clock-pin slew is judged by the sign-off command's limit of 150 ps at the typical corner and by Liberty's limits at every corner.
The placed cell count is above the specification's estimate of about 30,000: the clones, the repair buffers and the read paths held beside their banks add to it, and no logic was cut or added to move it.

## Using the repository

The tools are the installed Yosys, OpenROAD, Verilator and Python 3, the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off and must be installed on the machine.
`build/` holds every generated file and may be a link to a larger disk.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the bench on the RTL with coverage and mutants through `signoff`, and the flow through global placement with its checks and `signoff run --early` |
| `make cases` | writes the bench cases in `tests/cases/` again from the model |
| `make place` | synthesis, floorplan, scan swap, power grid, placement and repair |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the whole flow to GDS and views, `signoff run signoff/ceq.toml`, then the project's own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make own-checks` | the project's own checks on the final layout, and `make own-checks-bad` shows each failing on its bad input |
| `make check-views` | reads each hand-off SDC alone with the hand-off netlist and SPEF in a fresh OpenROAD session (also part of `make own-checks`) |
| `make clone-report`, `make pin-table`, `make view-table` | the clone report, the stream pin tables and the Liberty view table from the final database and views |
| `make views-commit` | copies the LEF and Liberty views into `views/` |
| `make power-sources` | writes the IR check's feed points in `signoff/ceq.toml` from the power grid |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of `ceq`, one module per file |
| `model/` | the bit-exact Python model, its tests and the case generator |
| `tb/` | the self-checking testbench |
| `tests/cases/` | generated bench cases and the bad inputs of the project's own checks |
| `constraints/` | SDC by mode and interface |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the specification, the interface, the verification plan and the design review |
| `runs/` | the run table and the records of runs that decided something |
