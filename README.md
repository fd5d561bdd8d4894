# Denim-SCI

Denim-SCI is the screen-content intra mode-decision and reconstruction path of an AV1 encoder core. For every 4x4 or 8x8 block of 8-bit 4:4:4 video it evaluates horizontal and vertical prediction with block DPCM and two intra block-copy vectors in four lanes, two samples a cycle, picks the cheapest by `(SSE << 8) + lambda x rate`, and emits the winner's reconstruction and levels. It is one flat ASAP7 block with nine SRAM macros, clocked at 1.125 GHz (889 ps) at the SS corner.

![Floorplan of run 17: macros in blue, cells in grey, clock tree cells in red and clock gates in orange](runs/floorplan_run17.png)

The block is **not signed off**. Its best routed database is still run 17's, and these misses stand, each with its best figure. Run 20 carried the gap between the CDF banks, a tie cell for each load and the ECO route on the ECO's own guides to the ECO route, which did not converge (13,066 violations after seven iterations) and was stopped, so those fixes are still not shown on a layout.

- setup -89.5 ps at SS and hold -28.9 ps at FF (run 17), against met in every mode;
- clock slew 251.2 ps at TT against 60 ps, and one port register 50.7 ps late against 44.45 ps (run 17);
- clock insertion delay up to 635.3 ps and skew 227.4 ps at SS, against the specification's 400 ps and 40 ps (run 17);
- 269 pins over the slew limit and 2 over capacitance at SS (run 17);
- one M4 spacing fault at CDF bank 0 (run 17);
- idle power 21.9% and partial-load power 48.8% of full load at TT, against 15% and 45% (run 17, estimates);
- the hand-off models' `ring_clk` handshake outputs, 9.1 ps optimistic on setup and 8.2 ps on hold at SS against the flat timing, over the view check's 8 ps (run 17's database, views of commit 016ff75).

Run 20 (`runs/run20_full.rst`), a whole `make signoff` on a clean clone of commit 6ba7634, reached global route with 155 overflows and -89.5 ps, the main route with 123 violations and the ECO with -39.6 ps of setup and +5.0 ps of hold, and its ECO route on the ECO's incremental guides then stalled. A new global route of the ECO's database left 2,890 overflows where most of the ECO's 5,277 hold buffers stand, twice run 17's count, likely because the SRAM access gates clock the SRAMs 12 to 55 ps later than in run 17 (a tree-stage trial without them inserted 5,308 hold buffers against 6,660). The ECO route now starts from a new global route again, as in run 17 (commit 5a5459b), so that the overflow shows before the detailed route. Runs 18 and 19 tried the next fixes and stopped before a routed database: unit clock gates at the root of each lane (withdrawn, since the tree clocked them 560 ps before the registers that enable them), and enables on the window's row selects, the source replay write enables and the lane replay pointers (withdrawn, since they crowded the window with 3,529 global-route overflows and then cost the source replay read 460 ps). Open items stand in `signoff/pending`. The RTL is frozen at commit 954193c (see `runs/README.rst`); after freeze an RTL change needs a reason from a report, a review or a failing test. One such change has landed since, in commit 0002439: the cost table's read ports select within a group of eight entries first, since run 11's detailed route stalled in the table's read logic, and a Yosys proof holds the new table equal to the frozen one. From commit 6ba7634 on, the RTL is again the one of that commit.

## Targets

The figures come from run 17 unless another run is named; its record is `runs/run17_full.rst`. Run 17 took the RTL of commit 0002439 from synthesis to GDS with the flow of commit 038f059 to the detailed route and the ECO of commit 0e7fac1 (the ECO's timing reads the extraction into both corners, the tree splits long clock leaves, and early port registers get a clock buffer). Its main route left 127 router violations after iteration 8; the ECO repaired slew, setup and hold on its extraction and routed the design again from a new global route, to one router violation after iteration 24. The whole sign-off on that GDS, `make signoff` (`signoff run signoff/denim_sci.toml --record` beside the project's own checks), ran every check in both modes at SS, TT and FF, and `runs/signoff.csv` holds its record. Routing the whole design again after the repair undid part of it: the ECO left -12.0 ps of setup and +5.0 ps of hold, and the final database reads -89.5 ps and -28.9 ps, which the flow's own final timing and sign-off agree on. Run 20's ECO route kept the ECO's guides to hold that repair, and it did not converge, so the ECO route starts from a new global route again.

| Target (the specification's) | Bound | Measured | Source | Status |
|---|---|---|---|---|
| Setup, every mode, SS and FF, extracted, 5% OCV | met | -89.5 ps at SS, 221 endpoints, -4.55 ns in all | `signoff` slack | open: led by lane 3's cost-table read (`l5_address_q` to `l6_entry`); the ECO's repair was undone in part by the new route |
| Hold, every mode, SS and FF | met | -28.9 ps at FF in both modes (229 endpoints, -1.35 ns), -7.9 ps at SS (1 endpoint) | `signoff` slack | open: as above |
| Sustained rate | 2000 samples per 1000 cycles | 2000 | bench `workload` (`FIGURE samples_per_kcycle`) | met |
| Block turnaround | at most 18 cycles | 18 (4x4 blocks 16) | `scripts/turnaround.py` | met |
| Flops behind clock gates | at least 90% | 94.4% | `scripts/clock_gating.py` on the final netlist | met |
| SLVT cells | at most 25% | 1.3% | `scripts/slvt_share.py` on the final database | met |
| Idle power | at most 15% of full load, at TT | 21.9% (estimate); 28.1% at SS, reported beside it | `scripts/power.py` on the final netlist with the final SPEF, TT and SS | missed: the clock tree above the clock gates (leaf, delay and trunk buffers) and the flops behind no gate run in idle |
| Partial-load power | at most 45% of full load, at TT | 48.8% (estimate); 52.3% at SS | as above | missed |
| Static IR drop | at most 3% per rail | 0.64% VDD, 0.78% VSS (5.45 mV) at 71.9 mW, with the specification's 19.8 mW of SRAM power added | `signoff` ir | met (an upper estimate) |
| Routing, DRC and LVS | no class of error beyond a stock block's | 1 rule violation (M4 spacing at CDF bank 0's `ram_rdata[0]`) and no short; DRC clean; LVS clean | `signoff` routing, drc and lvs | open: the two CDF banks abut; a gap between them is committed, and run 20 stopped before a final database |
| Clock tree | slew at most 60 ps at TT; port registers within 44.45 ps of the mean arrival | 251.2 ps on 225 clock pins; 1 of 1,101 port registers off, by 50.7 ps at SS | `signoff` clocks | open: long clock nets that the leaf split did not reach; the late register is the head of scan chain 5, so `scan_in[5]` makes it a port register, and it sits in the cost table's gated subtree |
| Clock insertion delay and skew | at most 400 ps and 40 ps at SS for each clock | `clk` 635.3 ps latest (mean 487.1 ps), skew 227.4 ps; `ring_clk` 249.5 ps, skew 47.5 ps | `scripts/clock_tree.py` on the final database with its SPEF | missed: every `clk` sink arrives after 400 ps |
| Slew, capacitance | Liberty's and the SDC's limits | 269 pins over the slew limit at SS (39 at TT), worst 1.48 ns; 2 pins over capacitance | `signoff` electrical | open: the worst 16 are flops on one tie cell's net across the lanes; a tie cell for each load is committed, and run 20 stopped before a final database |
| Scan chains | 16 chains, shift through every chain | 16 of 16 pass | `scripts/scan_chains.py` on the final netlist | met |
| Control outputs known after reset | no X | none | `scripts/x_after_reset.py` | met |
| Function, coverage, mutants | `signoff` function checks | PASS (bench, coverage, mutants) | `signoff` in run 17's whole run | met |
| Equivalence, gate-level simulation, crossings | `signoff` logic checks | PASS | `signoff` in run 17's whole run | met |
| Size | at most 1.5 times the limits' 300,000 cells (twice the corrected plan of about 150,000) at synthesis | 151,621 at synthesis, buffers and ties included; 144,196 placed | `signoff` size | within the bar |

Power figures rest on the SRAMs' typical-only views and are estimates. The block is flat, so there is no hierarchy to time flat. The hand-off views of run 17 (`make views`: Liberty at SS and FF, each corner in a session of its own, LEF, SDC, netlist, SPEF, GDS) were written by the target's commands; they carry the timing misses above.

## Using the repository

You need the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Make `build/` a link to a folder outside the checkout if you want results to survive a clean clone.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through legalized global placement with its constraint, macro, supply and floorplan checks, `signoff run --early` on that database, the own checks with their bad inputs, and the scan shift check on the placed netlist. It ends with a line `N passed, N failed`; the last run (commit 7fb70b2), from a clean clone with an empty HOME, passed 18 of 18 steps in 20 minutes |
| `make bench` | Builds the bench with Verilator and runs its twelve runs |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make cts-shift`, `make groute`, `make route`, `make eco`, `make final` | Flow stages; each saves a database under `build/denim_sci/<stage>/` and reruns only when the content of its inputs changes. `make cts-shift` repairs hold in shift mode after the clock tree. `make eco` repairs slew, setup and hold in `func` and then hold in `shift` on the routed and extracted database, and then routes the design again on the guides of its incremental global route. `make final` reads the ECO's database and also writes the netlist, DEF, SPEF and GDS |
| `make layout-picture` | Picture of M2 to M9 of the final GDS, for the run records |
| `make floorplan-picture` | Picture of the placed macros, cells, clock tree cells and clock gates of the final DEF, without routing |
| `make views` | Hand-off views from the final database as it stands (no flow stage runs): GDS, LEF, netlist, SPEF, an SDC for each of `func` and `shift`, and a Liberty model and an early model for the min analysis for each of SS and FF, each model and SDC in an OpenROAD session of its own |
| `make check-views` | Reads the views as the SoC top does: the LEF's outline, pin edges and obstructions, each mode's SDC on the netlist and SPEF, and each corner's Liberty model in a small top against the flat timing. `make check-views-bad` must see it fail on a bad LEF |
| `make signoff` | The flow to GDS, then `signoff run signoff/denim_sci.toml --record` on every check in both modes, beside the project's own checks on the final views. Run only one make at a time on a build folder, and give the sign-off the machine's memory alone: its routing check took 16 GB in run 16 |
| `make model` | Runs the reference model's tests and regenerates the test cases |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `denim_sci.v` is the top |
| `tb/` | The self-checking bench and the project's own SRAM simulation models |
| `model/` | The Python reference model and its tests |
| `tests/cases/` | Test cases generated by `tests/cases/generate.py` from the model |
| `constraints/` | One SDC per mode, `func` and `shift` |
| `flow/` | The Tcl flow: settings, synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill, GDS merge and views |
| `scripts/` | The project's own checks of what `signoff` does not measure |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Table of runs and a record of each run that decided something |
