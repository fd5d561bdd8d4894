Run 22: a last repair on the routed database
============================================

Run 22 took run 21's databases through the ECO route (commit 5e22c3d) and ran the new last-repair stage, ``flow/eco_final.tcl`` of commit beeb1f3, on them, then the final stage, the GDS and the whole sign-off with the own checks, on the checkout of commit dd52e66 (which changes only the bench since beeb1f3). The stages were run by hand in a clone with ``FLOW_BUILD`` set, since ``make`` would have rebuilt from the scan stage, whose script changed after run 21. The ECO stage of commit 79ee428, which moves late port registers up the tree, did not run here. The last repair carries the same step, so the move happened on the routed database instead.

The stage exists because the ECO route takes every wire off and routes the design again from a new global route, which undid run 21's ECO (from +5.0 ps of hold to -45.4 ps). It repairs on the routed wires' extraction, and the route that follows keeps the global routes and so the wires' paths.

Repair
------

The functional step read run 21's final figures (-73.4 ps setup, -45.4 ps hold), moved nine late port registers one tree level up, repaired 38 slew misses with 34 buffers, resized 226 cells for setup and inserted 2,324 hold buffers against a 10 ps margin, in 10 minutes at 6.6 GB. The shift step then met shift hold (-35.1 ps) with 445 buffers::

    port_clocks: 503.1 ps mean arrival of clk, 9 late port registers moved up one level
    [INFO RSZ-0032] Inserted 2324 hold buffers.
    wns max -31.4
    worst slack min 10.0
    eco_final: func, 4764 nets to route again

Route
-----

A detailed route of the changed nets alone, keeping every other wire, was tried first on run 21's database in a session of its own, with 300 wires taken off and no cell changed. It stopped at 20% of the first iteration on a pin of an untouched net (``DRT-1231``, ``replay[73][12]_reg/D`` of lane 2, whose access point the database holds), with and without ``pin_access`` ahead of it. So the stage takes all 164,123 wires off and routes on the global routes that the database keeps. The incremental global route of the repair changed none of 2,000 sampled guides of untouched nets. The route ran on 12 threads, reached no violation after iteration 16 in 64 minutes, and peaked at 30.8 GB::

    [INFO DRT-0199]   Number of violations = 97694.
    [INFO DRT-0199]   Number of violations = 4244.
    [INFO DRT-0199]   Number of violations = 112.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

``signoff run signoff/denim_sci.toml -j 12 --record`` took 100 minutes, beside the own checks. A first start was stopped after four minutes, since the bench of commit 8a3bbcd bound a counter into the macro model and the ``design`` check failed it (``bench/inside``). The verdict::

    OPEN  electrical   11 of 19 items passed
    OPEN  slack        39 of 42 items passed
    OPEN  clocks       14 of 16 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF OPEN denim_sci (not signed off): 25 passed; open: slack, clocks, electrical

=========================================  ==============  ==============
Sign-off figure                            Run 21          Run 22
=========================================  ==============  ==============
Setup at SS (ps), endpoints, TNS (ns)      -73.4, 211,     -83.4, 193,
                                           -6.04           -9.03
Hold at FF (ps), endpoints                 -45.4, 135      -6.0, 8
Hold at TT and SS (ps)                     -29.2, -16.9    +13.4, +15.1
Clock slew at TT (ps), pins over 60 ps     126.5, 46       218.5, 54
Port registers outside 44.45 ps            4 (76.2 ps)     none
Data slew at SS, pins over, worst (ps)     66, 467.6       24, 391.8
Fanout over 24                             none            1 (26)
Routing, DRC, LVS                          clean           clean
IR drop, VDD and VSS                       0.68%, 0.59%    0.68%, 0.60%
=========================================  ==============  ==============

Hold came to within 6 ps at FF on 8 endpoints, all of them scan or data inputs of ``u_cdf_convert.prev_q``, so the route on kept global routes moved hold by at most 16 ps against the repair's 10 ps margin, where run 21's new global route had moved it by 50 ps. Setup moved the other way. The repair's figure of -31.4 ps timed the 4,764 changed nets without wires, and the routed hold buffers then added their wire. The worst paths are now the IBC candidate port's inputs (``ibc_cand_valid`` to ``u_cand_port.main_data_q[36]``, -83.4 ps): three hold buffers stand on that input (about 80 ps), and the port registers' leaf is clocked 55 ps ahead of the mean arrival that the 578 ps budget counts from. Lane 0's cost-table read, run 21's worst path, is no longer among the first twenty.

Every port register is now inside its window, but the moved registers took their clock from the net above their old leaf buffer, and ``u_cdf_convert.prev_q[5]`` there reads 218.5 ps of clock slew at TT. One of those nets now drives 26 pins, over the fanout limit of 24 (``clkbuf_3_7_0_clk_regs``). The move needs a bound on the slew and fanout of the net that it joins.

The own checks passed for turnaround (18 cycles), reset, clock gating (94.4%), SLVT (1.2%) and scan (16 of 16 chains), and failed for power and the clock tree::

    power: FAIL idle at 21.8% of full load, over 15%; partial at 48.8% of full load, over 45%:
      at TT full 52.377 mW, idle 11.442 mW (21.8%), partial 25.542 mW (48.8%)
    clock_tree: clk: 31319 sinks (9 SRAM clock pins), insertion min 406.6 mean 481.4 max 620.6 ps, skew 214.0 ps

The mutant check passed with the same two survivors as run 21, and its tries of them for equivalence were stopped by memory once more (``yosys exited with -9``) with nothing else heavy on the machine than a 3 GB tree trial.

``make views`` and ``make check-views`` then ran on this database. The abstract, both SDCs, every input at SS and FF and every output at FF agree within the 8 ps tolerance, and at SS 23 outputs still differ, now led by ``src_ready`` (+9.7 ps on setup) and ``ibc_dec_valid`` (-8.8 ps on hold), where run 21's were led by ``cdf_ready``::

    check_views: FAIL slow output hold slack: 23 ports differ from the flat timing by more than 8 ps, up to -8.8 ps at ibc_dec_valid
    check_views: FAIL slow output setup slack: 23 ports differ from the flat timing by more than 8 ps, up to +9.7 ps at src_ready

So the late port registers were not the cause of that difference: it is as large with every port register inside its window. Which arc of the model carries it was not read. The floorplan picture is ``runs/floorplan_run22.png``.

The next repair times the hold buffers with their wires: a repair whose setup figure counts the wires of the nets that it changes, hold repair kept off the IBC input paths where the tree, not the data, is late, and the port-register move bounded by slew and fanout.
