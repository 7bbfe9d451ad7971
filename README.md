# sweetpea-ceq

sweetpea-ceq is the repetition channel-estimation and combining block of an NB-IoT/LTE-M modem.
It sits between the resource-element demapper (west) and the LLR demapper (east), estimates the channel from the reference REs of each group of repeated subframes, equalizes every data RE and adds the results over all repetitions of a transmission.
It is one flat hard macro, `ceq`, in IHP SG13G2 at 100 MHz (slow corner, 1.08 V, 125 C), with seven SRAMs and about 30,000 placed cells, configured over AXI4-Lite.

![Routed layout, run r05](runs/r05_routed.png)

The block is **not signed off**.
Run r05 built it from a clean checkout of commit ef01c1b and ran the whole sign-off, which ended SIGNOFF OPEN: 27 checks pass, DRC and LVS among them, and one item is open.
The one item open is a fault of the sign-off command, not of the design: the random runs of its RTL comparison give a flow clone of a scan flop without a reset a start state of its own, so products fed by such clones differ at the first pass after reset.
That row stands in `signoff/pending` with a reason that starts with 'tool:', and the clone comparison of `scripts/check_loads.tcl` stands in for it, as *sweetpea-ceq verification*, section Layout against the RTL, explains.
RTL freeze is declared at commit bde9d47: a later change to the RTL needs a reason from a report, a review or a failing test.
Figures come from run r05 unless a row names another.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz at slow corner, 0.3 ns setup uncertainty, 5% derates | setup slack +1.057 ns (func), +0.252 ns (shift), extracted | r05 |
| AXI clock | 50 MHz, synchronous to the core clock | met in the same run | r05 |
| hold | 50 ps uncertainty, met at slow, typical and fast corners | +0.048 ns, +0.035 ns and +0.045 ns | r05 |
| throughput | at least 1,000 REs per 1,000 cycles inside an output burst | 1,000 | bench, workload run |
| delay-buffer read to east output register | at most 9 cycles | 8 cycles from the address launch | `scripts/check_latency.tcl` |
| stage slack on that path after routing | at least 0.5 ns | 1.183 ns at the worst of seven stages, with the sign-off parasitics | r05, `scripts/check_latency.tcl` |
| register loads | at most 24 per datapath register | 24 at most after cloning, with 81 clones listed against their sources | r05, `scripts/check_loads.tcl` |
| SRAM clock lead | 0.3 to 0.5 ns ahead of the register mean, slow corner | 0.306 to 0.465 ns, sign-off parasitics | r05, `scripts/check_clocks.tcl` |
| clock trees | recorded | `clk_core` insertion delay 2.02 to 2.42 ns (mean 2.25 ns, skew 0.40 ns) at the slow corner, `clk_axi` mean within 0.02 ns of it | r05, `scripts/check_clocks.tcl` |
| clock pins | slew at most 150 ps at the typical corner | 105 ps | r05 |
| cells | about 30,000 placed | 29,940 after placement, 33,791 routed with clock trees, hold and pin buffers | r01b, r05 |
| outline | rectangle 1.6:1, long side east-west | core 2040.00 x 1273.86 um (1.601), die 2060.16 x 1296.54 um | r01b |
| utilization | 54% at the floorplan, macros counted | 54.04% at the floorplan, 58.99% routed | r01b, r05 |
| pins | stream in west, stream out east, the rest north | held by `scripts/check_floorplan.tcl` | r01b |
| routing layers | signals Metal1 to Metal5, grid TopMetal1, nothing on TopMetal2 | signals Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1 | r05 |
| static IR drop | at most 3% per rail | 0.063% (0.75 mV) on VDD and 0.054% (0.65 mV) on VSS, fed at the chip's TopMetal2 crossings | r05 |
| power | no target | 29.2 mW at the typical corner on the workload run | r05 |
| DRC and LVS | the kit's decks, no waiver | clean, 862 rules of the kit's DRC deck, LVS with 101,068 instances compared | r05 |

The sign-off SDCs set no slew limit of their own on clock paths, so the clock-pin slew is judged by the sign-off command's limit of 150 ps at the typical corner and by Liberty's limits at every corner.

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
