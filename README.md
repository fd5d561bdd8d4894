# Denim-SCI

Denim-SCI is the screen-content intra mode-decision and reconstruction path of an AV1 encoder core. For every 4x4 or 8x8 block of 8-bit 4:4:4 video it evaluates horizontal and vertical prediction with block DPCM and two intra block-copy vectors in four lanes, two samples a cycle, picks the cheapest by `(SSE << 8) + lambda x rate`, and emits the winner's reconstruction and levels. It is one flat ASAP7 block with nine SRAM macros, clocked at 1.125 GHz (889 ps) at the SS corner.

![Placed block of run 6, flip-flops coloured by unit](runs/place_run6.png)

The block is **not signed off**. The status of each target is in the table below, and open items stand in `signoff/pending`. The RTL is frozen at commit 954193c (see `runs/README.rst`); after freeze an RTL change needs a reason from a report, a review or a failing test.

## Targets

The figures come from the runs named, whose records are in `runs/`. Run 6 took the frozen RTL of commit 954193c through the clock tree and global route with the flow of commits baf29de and 100fc1f; its detailed route did not converge and was stopped.

| Target (the specification's) | Bound | Measured | Source | Status |
|---|---|---|---|---|
| Setup, every mode, SS and FF, extracted, 5% OCV | met | -1.8 ps WNS at placement, -70.1 ps after the clock tree, -103.9 ps at global route | run 6 | open: no routed database, no extracted timing |
| Hold, every mode, SS and FF | met | +5.8 ps after the clock tree's hold repair, -28.1 ps at global route | run 6 | open: no routed database; the ECO stage has had only a dry run |
| Sustained rate | 2000 samples per 1000 cycles | 2000 | bench `workload` (`FIGURE samples_per_kcycle`) | met |
| Block turnaround | at most 18 cycles | 18 (4x4 blocks 16) | `scripts/turnaround.py` | met |
| Flops behind clock gates | at least 90% | 94.8% | `scripts/clock_gating.py` on the synthesized netlist | met at synthesis |
| SLVT cells | at most 25% | 0.4% | `scripts/slvt_share.py` on run 5's placement | met at placement |
| Idle power | at most 15% of full load | 21.3% (estimate) | `scripts/power.py` on run 6's global-routed netlist with its clock tree, placement-estimated parasitics | missed: the always-running part of the clock tree takes 7.1 of the 9.7 mW |
| Partial-load power | at most 45% of full load | 48.4% (estimate) | as above | missed: the gated subtrees hold 5,241 buffers and 2,123 dummy loads |
| Static IR drop | at most 3% per rail | not measured | | open: needs the routed database |
| Scan chains | 16 chains, shift through every chain | 16 of 16 pass | `scripts/scan_chains.py` on run 6's global-routed netlist, with the tree and hold buffers | open: needs the final netlist |
| Control outputs known after reset | no X | none | `scripts/x_after_reset.py` | met |
| Function, coverage, mutants | `signoff` function checks | PASS; 100% lines, 99.7% branches, mutants 86.7% (control 70%), survivors listed in `runs/README.rst` | `signoff run --only lock,design,bench,coverage,mutants` | met |
| Size | 100,000 planned cells, at most 1.5 times that at synthesis, buffers and ties aside | 151,458 synthesized, buffers and ties included; 144,955 placed | run 6; `signoff` size check on run 4 | within the bar |

No routed database, GDS, hand-off view or whole `signoff run` exists yet. Run 6's global route had no overflow, but its detailed route stalled near 2,600 violations, where the tree's buffers and the hold buffers had packed some 10 um bins to 95 to 98%. Legalization now keeps a free site beside every cell. `make views` and `make signoff` have not been run on a routed design. The views script, with global-route parasitics in place of the SPEF, wrote the slow-corner Liberty, the LEF and the SDC from run 6's global-routed database in four minutes. The block is flat, so there is no hierarchy to time flat.

## Using the repository

You need the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Make `build/` a link to a folder outside the checkout if you want results to survive a clean clone.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through legalized global placement with its constraint, macro, supply and floorplan checks, `signoff run --early` on that database, the own checks with their bad inputs, and the scan shift check on the placed netlist. It ends with a line `N passed, N failed`; the last run (commit baf29de), from a clean clone with an empty HOME, passed 17 of 17 steps in 44 minutes on 8 cores with other jobs on the machine |
| `make bench` | Builds the bench with Verilator and runs its eleven runs |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make route`, `make final` | Flow stages; each saves a database under `build/denim_sci/<stage>/` and reruns only when the content of its inputs changes. `make final` also writes the netlist, DEF, SPEF and GDS |
| `make eco` | Setup and hold repair on the routed database, with the changed nets routed again. It is not yet in the chain: `make final` reads the routed database |
| `make layout-picture` | Picture of M2 to M9 of the final GDS, for the run records |
| `make views` | Hand-off views from the final database: GDS, LEF, netlist, SPEF, SDC, and a Liberty model for each of SS and FF, each corner in an OpenROAD session of its own |
| `make signoff` | The flow to GDS, then `signoff run signoff/denim_sci.toml --record` on every check in both modes, beside the project's own checks on the final views |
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
