Run 23: a clock tree designed from the floorplan, to global route
=================================================================

Run 23 built the clock tree of ``clk`` by script on run 21's placement, in a build folder of its own on 4 threads, and judged it at the tree stage and at global route. The script is ``flow/clock_trunk.tcl`` on branch ``htree`` (commit a5ee278). It is not merged, since no variant beat run 21's tree on every count.

Structure
---------

- A BUFx16f beside the ``clk`` pin at (145.2, 0) drives a 99 um trunk to the core's centre, then a four-level H-tree, split across the longer side of each box, down to 16 boxes of 72 x 48 um. Levels 0 and 1 are BUFx16f, the rest and the taps BUFx12f, the fastest buffers at these loads in the SS tables. A BUFx24 trunk reached the taps in 263 ps, this one in 236 ps.
- Buffer sites are computed, pushed out of the SRAMs and a 3 um halo, and snapped to the rows. A box without loads gets no tap.
- Every load of ``clk`` (clock gate and ungated register clock pins) moves to the tap of its box. One ``clock_tree_synthesis -clk_nets`` call then builds the local trees on the tap nets, every gate's output net and ``ring_clk``. A second call in the same session stops with ``CTS-0065``. Gates are held fixed during the call, since the builder otherwise clones far-spread gates and leaves the copies' clock pins open (121 registers unclocked in the first variant).
- A gate whose output slew exceeds 40 ps at SS becomes ICGx5 (825 gates).
- Balancing by measurement, since the tree builder does not balance across the listed nets: groups later than the 0.97 quantile move onto their tap, then early groups get BUFx2 chains ahead of the gate or BUFx4 chains ahead of ungated registers toward the 0.9 quantile, and late groups move up one level, with legalisation before each of five rounds.

Figures
-------

Insertion and skew are at SS without derate on placement estimates, counted as ``scripts/clock_tree.py`` counts sinks. Run 21's are from its tree-stage database.

=====================================  ==================  ==================  ==================
Tree stage and global route            Run 21              K (gates split,     L (no gate copies,
                                                           moved)              the kept variant)
=====================================  ==================  ==================  ==================
Insertion min, mean, max (ps)          446.6, 503.7,       373.4, 408.4,       394.8, 431.2,
                                       606.2               477.2               483.8
Skew (ps)                              159.6               103.7               89.0
Delay buffers                          287 BUFx12          2,344               2,969
Hold buffers, tree and shift stages    5,808 and 3,775     5,032 and 1,793     5,988 and 3,950
Setup after the tree's repair (ps)     -7.5                -33.0               -21.0
Global-route overflow                  168                 1,851               327
Wire (m)                               1.92                2.17                1.93
Setup after global route's repair      -23.7               -650.5              -12.7
Always-on power, SS estimates (mW)     9.2                 not read            13.3
=====================================  ==================  ==================  ==================

Before legalisation and repair, variant G (K without per-round legalisation) read 45.0 ps of skew with 384.5 to 429.6 ps of insertion. Legalisation spread the stacked delay chains, and hold repair and its legalisation then took the skew to 107.5 ps. Splitting far-spread gates and moving them to their registers (K) crowded the north-east replay stores, and global route there failed (1,851 overflows, -650.5 ps on lane 2's ``read_hold``), so L leaves gates where placement put them.

The always-on power is the power of the cells that ``clk`` reaches without passing a clock gate, summed at SS with placement estimates and no data activity by a script outside the flow (buffers, gates and ungated registers). Run 21's tree draws 6.36, 0.98 and 1.86 mW there, L's 10.00, 1.47 and 1.88 mW, since L adds 2,445 BUFx2 and 525 BUFx4 above the gates and upsizes 825 gates. The tree as L builds it would raise idle power.

L has 166 ``clk`` sinks over 80 ps of slew at SS (worst 177.1 ps), against sign-off's 60 ps at TT. Port registers lie within -17.7 and +15.5 ps of the mean, inside their 44.45 ps. Gates moved onto their tap are clocked about 190 ps before the registers that compute their enables.

What limits it
--------------

The trunk takes about 230 ps at SS in six stages, the tap trees 45 to 100 ps, each gate 20 to 35 ps and its own tree 45 to 70 ps. Everything earlier is then delayed to the latest groups, so insertion stays near 400 ps. Skew is held by far-spread gates whose trees stay late on their tap, by the BUFx2 step of 19 to 30 ps, and by legalisation and hold repair after balancing. The tree builder itself adds 5,700 to 6,600 buffers below the taps and gates.

Not run: detailed route, the ECO and sign-off on any variant, slew at TT, and a measurement of L before legalisation. This is the third tree trial after run 21's two (a buffer every 50 um, far-spread gates split at 60 um), and the clock tree misses stay with run 21's tree as their best figure.
