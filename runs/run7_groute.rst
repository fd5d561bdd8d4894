Run 7: legalization with a free site beside every cell
======================================================

Run 7 repeats run 6 from placement with the flow of commit d8e6879, whose only change to the stages is ``detail_padding``: placement, the clock tree stage and the ECO keep one free site on each side of every cell when they legalize. Synthesis, floorplan, power grid and scan are run 6's, since their inputs did not change. Placement and the clock tree ran on 4 threads, global route on 4, and the detailed route on 12.

Density and timing
------------------

The padding did what it was meant to. After the clock tree stage, the fullest 10 um bins fell from 95 to 98% to 86 to 88%, in the same places:

=================  =========  =========
Bin (x, y, um)     Run 6      Run 7
=================  =========  =========
70, 70             98.4%      88.1%
170, 120           97.1%      86.1%
180, 120           94.5%      87.9%
190, 160           96.8%      86.4%
=================  =========  =========

It costs wire and some setup. The global route needs 1,818,150 um of wire against 1,685,506, still without overflow, and the worst setup path, the same L6 entry of lane 0, is 32 ps worse at global route:

=================================  ==========  ==========
Figure                             Run 6       Run 7
=================================  ==========  ==========
WNS at placement (ps)              -1.8        -6.0
WNS after the tree's repair (ps)   -70.1       -53.2
Hold after the tree's repair (ps)  +5.8        +6.1
Hold buffers                       10,995      11,848
WNS at global route (ps)           -103.9      -136.2
TNS at global route (ns)           -6.97       -9.55
Hold at global route (ps)          -28.1       -23.9
Global-route overflow              0           0
=================================  ==========  ==========

The L6 entries of lanes 0 and 1 lead the setup misses at global route in both runs. Their cost-table address crosses from the lanes' west end to the table, which the placer put in the north-east, through wire buffers and a chain of BUFx2 fanout buffers, and no repair runs at global route.

Detailed route
--------------

The detailed route was started with the markers written after every iteration, to see whether it converges where run 6's stalled near 2,600 violations. The machine that ran it was shut down during the first iteration, and its build folder went with it, so the run gives no violation count, no marker file and no routed database. Run 8 repeats the flow from synthesis on a new machine.

Not run: the ECO, the final stage, GDS, views and the whole sign-off wait for a routed database.
