Run 31: HB hold buffers at every hold repair, from the tree stage to the last route
==================================================================================

Run 31 took run 24's placement (the stages up to placement as run 29 held them, hard-linked into a clone's build folder) through the tree, shift, global route, main route and last repair stages with the flow of commit 273accb, in which every hold repair may insert the hold buffers ``HB1xp67`` to ``HB4xp67`` (``hold_cells`` in ``flow/config.tcl``), and the shift stage's scan hop grouping walks through them. Run 30 had shown the gain in the last repair alone (``runs/run30_eco_final.rst``). The tree and shift stages ran at 3 threads beside run 30's route, with the clone's uncommitted copy of the same change; its ``flow/scan_order.tcl`` differed from commit 273accb's only in the wrapping of two comment lines, and the build's input hash of the shift stage was set to the committed file's. The last repair ran at commit 640a0af, which adds a second hold pass (below).

Tree and shift stages
---------------------

The tree stage started from the same placement with the same settings as run 29's, and the change reaches only its hold repair, which took hold from -97.0 ps to -14.9 ps with 3,725 ``HB4xp67`` and 7 ``BUFx2`` (-17.2 ps in all, at the IBC candidate port's registers, ``RSZ-0064``), where run 29's tree had inserted 6,964 buffers and ended at -5.5 ps. The repair's own count (``RSZ-0032``) reported 7 hold buffers: it leaves the HB cells out at this stage, and the cell count of the database rose by 3,751. Setup ended at -23.4 ps (run 29: -31.3 ps)::

    [INFO RSZ-0046] Found 5075 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -97.034 | -55452.000 | g_lane[0].u_lane.u_arith.l9_col_q[2]_reg/SI
        final |       0 |       7 |            0 |    +1.1% | -14.898 | -17.231 | u_cand_port.skid_data_q[54]_reg/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 7 hold buffers.

The first start of the shift stage stopped in the scan hop grouping (``scan_order: chain 0 ends without scan_out after 38 elements``), since the chain walk passed only through cells named ``BUF*`` and ``INV*``, and a hold buffer of the HB family now stood on a scan hop. With the HB cells added to the walk, the stage grouped the hops as in run 29 (11,460 hops between leaf nets to 6,273), removed 788 buffers that fed only a rewired scan input (run 29: 1,160), and met shift hold with 1,748 cells, leaving -1.7 ps (run 29: 3,432 and -8.7 ps)::

    scan_order: hops between leaf clock nets 11460 before, 6273 after
    scan_order: 788 buffers and inverters that fed only a rewired scan input removed
    worst slack min -110.5
    [INFO RSZ-0046] Found 1723 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1748 hold buffers.
    worst slack min -1.7

Global route and main route
---------------------------

Global route left 191 overflows (run 29: 270, run 24: 219) with 3.8% less routing usage, and read setup at -95.6 ps after the stage's repair and hold at -64.6 ps (run 29: -144.0 ps and -104.3 ps). Setup's total was worse, -6.47 ns against -2.50 ns::

    Total          7485914       2883677           38.52%             9 /  1 / 191
    wns max -95.6
    tns max -6465.4
    worst slack min -64.6

The main route ran its eight iterations on 14 threads in 61 minutes at a peak of 30.0 GB, and ended with 553 violations (run 29: 955 in 68 minutes)::

    run 31: 106510  32726  30140  4719  2160  1354  945  744  553
    run 29: 118194  38380  35166  6382  3388  2268  1706  1264  955

Of the 553, 381 lie in the 20 um square at x = 220 um, y = 180 um, which holds the sequencer's source replay store (run 29: 580 of 955); no other square holds more than 45. End-of-line keep-outs (253), shorts (124) and metal spacing (67) lead the types.

A route of the violating nets alone (trial)
-------------------------------------------

A trial script, outside the flow, read the main route's database, took the wires off the 272 signal nets that the route's last report names in its 553 violations, and ran the detailed router on them with every other wire kept, on 12 threads, no cell changed. It stopped in its first iteration on a pin of a kept net in the replay store (``DRT-1231``), as run 27's routes of changed nets had, so a repair of the last violations by routing the named nets again does not run on this design as it stands::

    clean: 553 violations name 274 nets; wires off 272, 2 special, 0 not found
    [ERROR DRT-1231] Pin g_lane\[3\].u_lane.g_replay.replay\[54\]\[9\]_reg/D does not have access point

Last repair
-----------

The main route's extraction read setup at -141.0 ps and hold at -74.5 ps on 2,105 endpoints (run 29: -222.2 ps and -116.9 ps on 3,292). With the HB cells alone (commit 273accb), hold repair stopped at -22.4 ps (``RSZ-0064``), on paths where the HB cell's delay would break setup; that start of the stage was stopped at the beginning of its route step. Commit 640a0af adds a second pass with the HB cells barred again, which found 101 endpoints under the 10 ps margin and met it with 30 ``BUFx2``. Setup ended at -67.6 ps on estimates (run 29: -103.6 ps), with 2,897 cells added or resized and 5,888 nets to route again (run 29: 13,905)::

    wns max -141.0
    worst slack min -74.5
    [INFO RSZ-0046] Found 2105 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0046] Found 101 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 30 hold buffers.
    wns max -67.6
    worst slack min 10.0
    eco_final: func, 5888 nets to route again

Of the step's hold cells, 2,236 are ``HB4xp67`` from the first pass and 30 ``BUFx2`` from the second; the cell counts of the databases show it. The shift step then read shift hold at -71.1 ps on the repaired database's extraction, found 608 endpoints under the margin and met it with 579 cells (run 29: 1,704 and 2,247), leaving 1,145 nets to route again. The last repair thus added 2,845 hold cells against run 29's 9,053, about as many as run 22's 2,769, whose last route converged::

    worst slack min -71.1
    [INFO RSZ-0046] Found 608 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 579 hold buffers.
    worst slack min 10.0
    eco_final: shift, 1145 nets to route again

An earlier start of the shift step, on the functional database of the HB pass alone, had found 680 endpoints and inserted 590 cells.

Last route
----------

The route step took the wires off 156,579 nets and routed on the kept global routes on 14 threads. It ran its bound of eight iterations in 75 minutes at a peak of 31.3 GB, and ended with 1,235 violations, half of them (610) in the replay store's square again; no other 20 um square holds more than 96. End-of-line keep-outs (526), shorts (292) and metal spacing (158) lead the types::

    run 31: 121518  41750  36006  8961  4917  3528  2577  1991  1235
    run 30: 149813  56826  51475  17214
    run 28: 160465  66235  59936  22489  15898  12961  10938  9500  8298  7033  5037  4252  3328

So the route of every net, with about as many hold cells as run 22's, still did not converge within its bound. The replay store's square, where the main route also left most of its violations, holds about half of what is left.

Threshold swap on the unfinished route
--------------------------------------

``make final`` went on from the route to the threshold swap, which extracted the route in a session of its own and read setup at -921.4 ps and hold at -359.2 ps, far from the last repair's -67.6 ps and +10.0 ps on estimates. On the worst setup path (``u_window.desc_count[1]`` to ``u_sequencer.pos_rows[0]``) single cells take 556 to 643 ps: the leaf clock buffer ``clkbuf_leaf_3_clk_regs`` into 25.8 fF and an ``OA211x2`` into 0.7 fF. Delays of that size into such loads come from the extracted wires of the route's faults (shorts and open ends among its 1,235 violations) rather than from the repair, but that was not traced. The swap moved 3,119 cells to SLVT in six passes (6,790 of 164,883 cells SLVT) and took setup's total from -177.2 ns to -129.4 ns, with its worst path unchanged::

    worst slack max -921.4
    worst slack min -359.2
    vt_swap: 3119 cells swapped to SLVT, 6790 of 164883 cells SLVT
    worst slack max -926.2

Final stage
-----------

The final stage then filled the design, wrote the final database, netlist, DEF, SPEF and GDS (``gds: wrote build/denim_sci/final/final.gds with 0 errors``), and timed the final database in shift with ``constraints/shift.sdc``. Every scan flop is timed for hold at its scan input, the 29,747 behind clock gates among them, and so are both hops of the lockup latch; the worst shift hold, -365.8 ps, comes from the same extraction of an unconverged route::

    shift_timing: 31527 of 31527 scan flops timed for hold at SI, 29747 of 29747 behind the 1145 clock gates
    shift_timing: the hop into scan_lockup_15_0 has 18.9 ps of hold slack
    shift_timing: the hop out of scan_lockup_15_0 has 5177.0 ps of hold slack
    shift_timing: worst slack min -365.8
    shift_timing: final: every scan flop and lockup hop timed in shift

The layout picture of that GDS (M2 to M9) is ``runs/layout_run31.png``.

Not run
-------

The route did not converge, so this layout was not signed off, and no timing figure of it stands. Which wires give the extracted delays of the swap and shift timing was not read. Sign-off, the views and their check did not run on it. The replay store's square needs a placement that routes before the last route can finish: the screen of run 29's trial moved the store's registers out of the box and cost setup and hold, and padding around its registers or a larger area for the store were not tried.
