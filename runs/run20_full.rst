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
