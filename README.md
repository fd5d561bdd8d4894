# Denim-SCI

Denim-SCI is the screen-content intra mode-decision and reconstruction path of an AV1 encoder core. For every 4x4 or 8x8 block of 8-bit 4:4:4 video it evaluates horizontal and vertical prediction with block DPCM and two intra block-copy vectors in four lanes, two samples a cycle, picks the cheapest by `(SSE << 8) + lambda x rate`, and emits the winner's reconstruction and levels. It is one flat ASAP7 block with nine SRAM macros, clocked at 1.125 GHz (889 ps) at the SS corner.

![Floorplan of run 21: macros in blue, cells in grey, clock tree cells in red and clock gates in orange](runs/floorplan_run21.png)

The block is **not signed off**. Release 1.0 is run 21 (`runs/run21_full.rst`): `make signoff` on a clean clone of commit 5e22c3d with an empty build folder, which rebuilt every result from synthesis to GDS and ran the whole sign-off and the project's own checks. The sign-off ended `SIGNOFF FAIL` with 24 checks passed. Slack, clocks and electrical stayed open on the pending list. Routing failed only because run 17's routing row was still pending with nothing left under it: the check found no rule violation, short or open, and the row is removed after the run. No check was run again with the row removed. These misses stand, each with its best figure and the run that gave it, and each is listed in `signoff/pending` with its cause:

- setup -73.4 ps at SS (run 21; run 22 read -83.4 ps) and hold -6.0 ps at FF on 8 endpoints (run 22, met at TT and SS; run 21: -45.4 ps), against met in every mode;
- clock slew 126.5 ps at TT on 46 clock pins against 60 ps (run 21; run 22 read 218.5 ps on 54 pins after moving late port registers up the tree, which brought every port register inside its 44.45 ps window);
- clock insertion delay up to 620.6 ps and skew 214.0 ps at SS, against the specification's 400 ps and 40 ps (run 22, run 21's tree);
- 24 pins over the slew limit at SS, worst 391.8 ps against 320 ps, and one clock buffer over the fanout limit (run 22; run 21: 66 pins, worst 467.6 ps);
- idle power 21.8% and partial-load power 48.8% of full load at TT, against 15% and 45% (run 22, estimates);
- the hand-off models at SS, whose output arcs differ from the flat timing by up to 9.7 ps on 23 outputs, over the view check's 8 ps (run 22's views, `make check-views`; run 21's: 9.8 ps).

Run 21 carried the fixes that runs 18 to 20 did not bring to a layout. The gap between the CDF banks cleared run 17's routing fault, a tie cell for each load took the worst slew from 1.48 ns to 467.6 ps and cleared both capacitance misses, and the ECO route from a new global route converged to no violation. The tree stage is run 17's again, since run 20's SRAM access gates beside the clock pins cost about 1,350 hold buffers and its ECO route did not converge. Starting every scan chain on an ungated register did not bring the port registers into their window, since the ungated tree's leaves by the CDF banks arrive late too. The RTL is frozen at commit 954193c (see `runs/README.rst`); after freeze an RTL change needs a reason from a report, a review or a failing test. One such change has landed since, in commit 0002439: the cost table's read ports select within a group of eight entries first, since run 11's detailed route stalled in the table's read logic, and a Yosys proof holds the new table equal to the frozen one. Run 21's RTL is that commit's.

## Release 1.0

Denim-SCI 1.0 is the block as run 21 built it: the RTL of commit 0002439 with the flow of commit 5e22c3d, and the hand-off views that `make views` writes from run 21's final database. It codes 2,000 samples per 1,000 cycles with an 18-cycle turnaround, the routing, DRC and LVS are clean, the function, equivalence, crossing, power-grid and IR checks pass, and SLVT, clock gating, scan and the floorplan meet their targets. It is not signed off: setup, hold, clock slew, port-register skew, insertion delay and skew, data slew and idle and partial power miss, as listed above. At TT it draws 59.1 mW at full load, 28.7 mW in partial load and 12.6 mW in idle (standard cells 52.1, 25.4 and 11.4 mW), estimates on the SRAMs' typical views. The figures of the list above that name run 22 came after the release (see below).

## Since release 1.0

Run 22 (`runs/run22_eco_final.rst`), the last sign-off, ran the last-repair stage on run 21's routed database and then the whole sign-off: `SIGNOFF OPEN`, 25 checks passed, slack, clocks and electrical open. Hold went from -45.4 ps to -6.0 ps at FF and every port register came inside its window, but setup went from -73.4 ps to -83.4 ps and the moved port registers raised the worst clock slew. A clock tree built by script (run 23, `runs/run23_tree.rst`) stays on branch `htree`.

Three faults of version 1.0 are mended in the repository:

- The registers took a commit made while the core was in reset only at the second tile after the release, and `COMMIT` read 0x03. A ring-side open level now holds the tile start until such a commit arrives (commit 65fdbe9), and the bench run `reset_core` checks it at power-up with the ring released first, at a core reset alone and just after the release.
- The shift constraints held `scan_en` at the port, which in OpenSTA stops the clock at every clock gate, so shift timing in sign-off and in the hand-off SDC covered only the flops behind no gate (1,732 of 31,527 scan flops on run 24's scan database). They now hold it at the scan flops' SE pins (commit 76e9366), and `flow/shift_timing.tcl` fails any stage on which a scan flop or a lockup hop is untimed in shift.
- `make bench` lost each run's status; it now fails when a run fails or prints no verdict (commit fdafaeb).

No layout of the mended design has reached a routed database without violations yet, so none has been signed off, and every figure below is still run 21's or run 22's. The last layout that went through the whole sign-off is run 22's (checkout of commit dd52e66 on run 21's databases, RTL of commit 0002439), and it holds the register fault, as release 1.0 does. The flow that lays out the mended design differs from run 21's: global placement keeps the corner of the sequencer's source replay store at 68% density (`replay_store_screen` in `flow/config.tcl`); the shift stage groups each chain's scan hops by leaf clock net (`flow/scan_order.tcl`); every hold repair may insert the HB hold buffers, and the last repair mends with the smaller buffers what they leave; the last repair (`make eco-final`) extracts the main route in a session of its own, repairs on that extraction and routes every net again on the kept global routes, stopping after iteration 20; `make eco-clean` routes again the nets that the last route's violations name, with every other wire kept; and `make eco-vt` swaps LVT cells on failing setup paths to SLVT without touching a wire. The ECO and ECO route stages of runs 17 to 22 stay in the tree outside the build and run at commit ee3f64b.

Runs 24 to 31 took the mended design through this flow as it grew (`runs/README.rst`), and none of their routes converged: the largest share of their violations lay in the 20 um square at the top edge that holds the replay store (610 of run 31's 1,235 after its last route). Run 32 (`runs/run32_full.rst`) rebuilt the design from synthesis with the store's corner screened at placement. Its global route left 125 overflows with setup at -69.6 ps and hold at -55.8 ps after the stage's repair (run 31: 191, -95.6 ps and -64.6 ps), and its main route ended at 49 violations (run 31: 553), none of them in the store's corner. The last repair read -111.8 ps of setup and -66.6 ps of hold on that route's extraction and ended at -43.0 ps and +10.0 ps on estimates, with 2,226 hold cells in func and 389 in shift. The last route ended its twenty iterations at 16 violations, 14 of them in the west part of the cost table's array, most of them M3 wires against the via stacks of the M5 supply straps. Routed again with every other wire kept (`make eco-clean`), the violating nets came to 16 violations in the sixth iteration, where the start was stopped, and two other forms of that route (cells beside the violations moved, or every net within 2 um routed again) were stopped far higher, so run 32 has no routed database without violations, and its threshold swap, final stage, views and sign-off did not run. Its placement is `runs/floorplan_run32.png`.

The next work: the last violations in the cost table's array, so that the clean-up route reaches none; then the threshold swap, final stage, views and the whole sign-off of that layout; hold repair kept off the IBC input paths where the tree is late; the port-register move bounded by slew and fanout; and a designed tree with fewer balancing buffers.

## Targets

The figures come from run 21, the release run, unless another run is named. Its record is `runs/run21_full.rst`. `runs/signoff.csv` holds the figures of the latest sign-off, run 22's. Run 21 took the RTL of commit 0002439 through the flow of commit 5e22c3d on 14 threads. Its main route left 46 router violations after iteration 8, its ECO repaired slew, setup and hold on the route's extraction (-4.0 ps and +5.0 ps), and its ECO route took every wire off and routed the design again from a new global route, to no violation after iteration 14. As in run 17, routing every net again undid part of the repair.

| Target (the specification's) | Bound | Measured | Source | Status |
|---|---|---|---|---|
| Setup, every mode, SS and FF, extracted, 5% OCV | met | -73.4 ps at SS in func, 211 endpoints, -6.04 ns in all | `signoff` slack | open: led by lane 0's cost-table read (`l5_address_q` to `l6_entry`), then the IBC candidate port's registers |
| Hold, every mode, SS and FF | met | -45.4 ps at FF in both modes (135 endpoints, -0.93 ns), -29.2 ps at TT, -16.9 ps at SS | `signoff` slack | open: the ECO route's new wires move the clocks that the ECO repaired against |
| Sustained rate | 2000 samples per 1000 cycles | 2000 | bench `workload` (`FIGURE samples_per_kcycle`) | met |
| Block turnaround | at most 18 cycles | 18 (4x4 blocks 16) | `scripts/turnaround.py` | met |
| Flops behind clock gates | at least 90% | 94.4% | `scripts/clock_gating.py` on the final netlist | met |
| SLVT cells | at most 25% | 1.1% | `scripts/slvt_share.py` on the final database | met |
| Idle power | at most 15% of full load, at TT | 21.9% (11.4 of 52.1 mW, estimate); 28.1% at SS, reported beside it | `scripts/power.py` on the final netlist with the final SPEF, TT and SS | missed: the clock tree above the clock gates and the flops behind no gate run in idle |
| Partial-load power | at most 45% of full load, at TT | 48.8% (estimate); 52.3% at SS | as above | missed |
| Static IR drop | at most 3% per rail | 0.68% VDD, 0.59% VSS (4.75 mV) at 72.0 mW, with the specification's 19.8 mW of SRAM power added | `signoff` ir | met (an upper estimate) |
| Routing, DRC and LVS | no class of error beyond a stock block's | no rule violation, short or open; DRC clean; LVS clean | `signoff` routing, drc and lvs | met (run 17's spacing fault at CDF bank 0 is gone with the gap between the banks) |
| Clock tree | slew at most 60 ps at TT; port registers within 44.45 ps of their mean arrival | 126.5 ps on 46 clock pins; 4 of 1,101 port registers off, by up to 76.2 ps at SS | `signoff` clocks | open: the late port registers hang on late leaves of the ungated tree by the CDF banks |
| Clock insertion delay and skew | at most 400 ps and 40 ps at SS for each clock | `clk` 620.6 ps latest (mean 479.2 ps), skew 215.6 ps; `ring_clk` 280.7 ps, skew 69.1 ps | `scripts/clock_tree.py` on the final database with its SPEF | missed: the latency balancer matches every branch to the deepest gated subtree |
| Slew, capacitance | Liberty's and the SDC's limits | 66 pins over the slew limit at SS (7 at TT, 2 at FF), worst 467.6 ps; no pin over capacitance | `signoff` electrical | open |
| Scan chains | 16 chains, shift through every chain | 16 of 16 pass | `scripts/scan_chains.py` on the final netlist | met |
| Control outputs known after reset | no X | none | `scripts/x_after_reset.py` | met |
| Function, coverage, mutants | `signoff` function checks | PASS (bench, coverage, mutants) | `signoff` in run 21 | met |
| Equivalence, gate-level simulation, crossings | `signoff` logic checks | PASS | `signoff` in run 21 | met |
| Size | at most 1.5 times the limits' 300,000 cells at synthesis | 152,287 at synthesis, buffers and ties included; 144,965 placed | `signoff` size | within the bar |

Power figures rest on the SRAMs' typical-only views and are estimates. The block is flat, so there is no hierarchy to time flat. The hand-off views of run 21 (`make views`: Liberty at SS and FF with an early model each, each corner in a session of its own, LEF, an SDC per mode, netlist, SPEF, GDS) were written by the target's commands from run 21's final database, and `make check-views` passed the abstract, both SDCs, every input at both corners and every output at FF; at SS 23 outputs differ from the flat timing by more than 8 ps. The views carry the timing misses above.

## Using the repository

You need the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Make `build/` a link to a folder outside the checkout if you want results to survive a clean clone.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through legalized global placement with its constraint, macro, supply and floorplan checks, `signoff run --early` on that database, the own checks with their bad inputs, the scan shift check on the placed netlist, and the clean-up route stage's pass-through and failure on two violation reports (`make check-eco-clean`). It also runs the shift timing check at global placement and sees it fail on constraints that hold `scan_en` at the port. It ends with a line `N passed, N failed`; the last run (commit 9600738), from a clean clone with an empty HOME, passed 21 of 21 steps in 26 minutes |
| `make bench` | Builds the bench with Verilator and runs its twelve runs; it fails when a run fails or prints no verdict |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make cts-shift`, `make groute`, `make route`, `make eco-final`, `make eco-clean`, `make eco-vt`, `make final` | Flow stages; each saves a database under `build/denim_sci/<stage>/` and reruns only when the content of its inputs changes. `make cts-shift` repairs hold in shift mode after the clock tree. `make eco-final` extracts the main route's wires in a session of its own, repairs slew, setup and hold in `func` and then hold in `shift` on that extraction (hold with the HB hold buffers first, then with the smaller buffers where an HB cell would break setup), and routes every net again on the kept global routes, stopping after iteration 20. `make eco-clean` takes the wires off the nets that the last route's violations name, keeps every other wire and routes them again, starting again with the nets of any pins without an access point that a start stopped on (`DRT-1231`); with no violation it passes the database on unchanged. A start passes when OpenROAD exits with 0 and has written the database, and `make check-eco-clean` (in `make ci`) runs the stage on the placed database with an empty violation report, which must pass in one start, and with a report whose violation has no box, which must fail. `make eco-vt` extracts that route in a session of its own and swaps LVT logic cells on the paths that miss setup to their SLVT twins, which keeps every wire, sparing any cell with a pin under 10 ps of hold slack. `make final` reads that stage's database, writes the netlist, DEF, SPEF and GDS, and times the final database in shift (`flow/shift_timing.tcl`), failing unless every scan flop and the lockup latch's hops are timed. `flow/eco.tcl` and `flow/eco_route.tcl`, the ECO stages of runs 17 to 22, stay in the tree outside the build; they run at commit ee3f64b |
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
