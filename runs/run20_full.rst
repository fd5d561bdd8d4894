Run 20: run 17's RTL with the flow changes since, as a whole clean-clone run
===========================================================================

Run 20 is ``make signoff NUM_CORES=12`` on a clean clone of commit 6ba7634 with an empty build folder. Its RTL is run 17's again: commit 6ba7634 withdrew the enables of the source replay write enables and of the lane replay pointers, the last RTL changes after run 17, since run 19's third global route lost 460 ps on the sequencer's source replay read beside them. Against run 17 the run therefore changes only the flow:

- the gap between the two CDF banks and a tie cell for each load (commit f92572e);
- an ICGx4 access gate beside each SRAM clock pin, and leaf buffers moved to their compact group of registers when more than 20 um away (tree stage);
- a BUFx8 port-clock buffer for large groups of early port registers (ECO);
- port clocks buffered inside the ECO's incremental global route, and the ECO's route on the ECO's own guides, with a guide over the pin box of any net that has none.

Synthesis, placement and tree
-----------------------------

Synthesis gave 152,101 cells (run 17: 151,621), placement 145,088 cells at 58.5% utilization with -15.9 ps of setup (run 17: 144,196 cells, 58.4%, -9.0 ps). At the tree stage::

    cts: placed 9 macro clock gates as ICGx4_ASAP7_75t_L
    cts: split 39 long clock leaves with 115 buffers, moved 66 leaf buffers to their registers
      297.4 setup skew
    [INFO RSZ-0046] Found 4416 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6660 hold buffers.
    wns max -7.9
    worst slack min -2.5

The hold repair finished this time, where run 19's third attempt stopped after 351 buffers (RSZ-0064) on the RTL with the replay enables. The shift stage then added 2,569 hold buffers on 2,159 endpoints (run 17: 4,040 on 2,945), so the two stages together inserted 9,229 against run 17's 8,885.

Global route
------------

::

    M4             1322092        617126           46.68%             4 /  0 / 89
    M6              946468        323841           34.22%             2 /  0 / 35
    Total          7485658       2790931           37.28%            10 /  3 / 155
    [INFO GRT-0018] Total wirelength: 1993218 um
    wns max -237.3
    wns max -89.5
    worst slack min -51.7

The overflow boxes of the congestion report lie in one column at x 80 to 120 um, from y 40 um to the window at the north edge, over the west side of the cost table (x 95 to 152 um) and north of it. None is left over the reconstruction lane, where run 19 had 309. The worst setup path after the stage's repair is lane 0's rate and total at L8 (``l8_total[18]``), not the source replay read.

=========================================  ==============  ==================  ==============
Stage figure                               Run 17          Run 19, third       Run 20
=========================================  ==============  ==================  ==============
Placement setup (ps)                       -9.0            -10.2               -15.9
Hold buffers, tree and shift stages        8,885           351 (stopped)       9,229
Global-route overflow                      113             374                 155
Wire (m)                                   1.93            1.97                1.99
Setup after the stage's repair (ps)        -62.9           -522.9              -89.5
Hold at global route, func (ps)            -65.2           -66.3               -51.7
=========================================  ==============  ==================  ==============

The flow starts the detailed route without a gate on the overflow, so the route started with 155 overflows, more than run 17's 113, which its router had cleared.

Detailed route
--------------

The detailed route was first killed by the machine's memory in its second iteration (``Out of memory: Killed process 11407 (openroad.bin)``, 29.9 GB resident), when a CI run and a views session were started beside it. ``make signoff NUM_CORES=14`` was then started again in the same build folder, so synthesis to global route kept their databases (each stage's input hashes were unchanged), and the route and everything after it ran on 14 threads. The first iteration gave the same 101,849 violations at both thread counts. The route ended after iteration 8 with 123 violations (run 17: 127)::

    [INFO DRT-0199]   Number of violations = 101849.
    [INFO DRT-0199]   Number of violations = 29928.
    [INFO DRT-0199]   Number of violations = 3545.
    [INFO DRT-0199]   Number of violations = 123.

ECO
---

The functional ECO read the route's extraction into both corners. Before repair, setup read -129.5 ps (TNS -4.88 ns) and hold -61.8 ps (run 17: -108.8 and -59.6 ps). It inserted 193 buffers on 283 slew nets, delayed the early port registers with 18 buffers in four rounds, and then repaired setup to -39.6 ps and hold to +5.0 ps with 3,820 hold buffers. The shift ECO added 1,457 hold buffers and ended at +5.0 ps::

    port_clocks: 1102 port registers, mean arrival of clk 504.7 ps
    port_clocks: round 4, 1 leaf nets with early port registers, 31.4 ps early to 62.9 ps late
    port_clocks: port registers still early after 3 rounds
    wns max -39.6
    worst slack min 5.0

The port-clock step only delays early registers, and its latest port register stays 62.9 ps late, over the 44.45 ps window. In run 17 the one late port register was ``u_cost_table.entry[81][2]``, which is the first register of scan chain 5: ``scan_in[5]`` reaches its scan input through ``input425``, so the sign-off counts it as a port register in every mode. It is clocked through the cost table's gated subtree, about 50 ps after the mean. A chain that starts and ends on registers of the free clock near the pins would take the cost table out of the port window. This was not changed in run 20.

Every net had a guide after the ECO's incremental global route (``eco_route: 0 nets have no guide``, where run 17 left 15), and the ECO route took the wires off all 160,401 nets and routed them again on those guides.

ECO route, stopped
------------------

The ECO route on the kept guides did not converge, and it was stopped in iteration 7, about 85 minutes in, with 13,066 violations left by iteration 6 (``route_drc.rpt-6.rpt``). Run 17's route from a new global route had left 208 at the same point::

    Iteration        Run 17 (new global route)     Run 20 (ECO's guides)
    0                91,504                        147,701
    1                25,939                        61,200
    3                2,716                         24,022
    4                734                           17,827
    6                208                           13,066

Of the 13,066 violations, 5,662 are end-of-line keep-outs, 3,569 shorts and 1,294 metal spacings, on M2 to M4 above all. They lie in two regions: 8,658 at x 120 to 150 um and y 150 to 210 um, north of the cost table toward the window, and 3,025 at x 90 to 120 um and y 60 to 120 um, on the west side of the cost table, where the main global route had its overflow column. A new global route of the same ECO database (the global step of commit 5a5459b, run by hand on 4 threads) then left 2,890 overflows, against 88 in run 17's ECO route, 1,159 of them on M4, and 2,805 of the report's overflow at x 60 to 150 um and y 150 to 210 um. The crowding is therefore in the ECO's database and not only in its guides. The ECO inserted 5,277 hold buffers (3,820 in func, 1,457 in shift), against 2,924 in run 17's, and about 1,950 of them stand at x 60 to 180 um and y 150 to 210 um (hold cells counted by location on the route and ECO databases). The tree stage too inserted more (6,660 against 4,845). One change from run 17 that moves hold is the ICGx4 access gate beside each SRAM clock pin: at the tree stage with placement estimates, the SRAM clock pins are clocked 12 to 19 ps later than in run 17 for the window banks and 29 to 55 ps later for the other five, while the registers' mean arrival stayed near 505 ps. A later SRAM clock asks for more hold delay on the SRAM inputs. Which endpoints the ECO's hold buffers serve was not read, so this is the likely cause and not a shown one.

A trial of the tree stage on run 20's placement, with the same flow but without the access gates (``flow/cts.tcl`` less its two ``place_macro_clock_gates`` lines, 12 threads, outside the flow's build), took the tree's hold repair from 4,416 endpoints and 6,660 buffers to 3,954 and 5,308, with setup at -8.7 ps after repair against -7.9 ps::

    [INFO RSZ-0046] Found 3954 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5308 hold buffers.
    wns max -8.7
    worst slack min 0.3

So the access gates account for about 1,350 of the 1,800 hold buffers that run 20's tree added over run 17's. Without them the SRAM clock pins still arrive 6 to 34 ps later than in run 17, so the rest comes from the other changes (the CDF gap and the tie cells move the placement). The gates were added because run 17's ICGx1 access gates, placed among the access logic, gave all nine SRAM clock pins 232 to 277 ps of slew at SS, so withdrawing them trades hold buffers for that slew. The trial did not go on to the ECO, and the flow keeps the gates for now.

Commit 5a5459b routes the ECO's design from a new global route again, as run 17 did, so that the overflow is reported before the detailed route. It does not cure this database.

No final database, GDS or sign-off came from run 20, so run 17's database stays the best routed one, and the views, power figures and sign-off figures are still run 17's.

=========================================  ==============  ==============
Figure                                     Run 17          Run 20
=========================================  ==============  ==============
Main route violations after iteration 8    127             123
ECO setup before repair (ps)               -108.8          -129.5
ECO setup after repair (ps)                -12.0           -39.6
ECO hold after repair (ps)                 +5.0            +5.0
Nets without a guide after the ECO         15              0
ECO route violations after iteration 6     208             13,066 (stopped)
=========================================  ==============  ==============

Not checked: power, the clock figures and the sign-off, since no final database exists. Of commit 5a5459b's ECO route only the global step was run on this database, and its detailed route was not.
