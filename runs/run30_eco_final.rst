Run 30: hold buffers of the HB family in the last repair, on run 29's main route
================================================================================

Run 30 is the last repair stage's extraction and repair steps, and then its route step, on run 29's databases up to the main route (``runs/run29_route.rst``), in a clone of commit 39006f1 whose build folder held run 29's stages from synthesis to the main route as hard links. Commit 39006f1 lets the repair's hold steps insert the hold buffers ``HB1xp67`` to ``HB4xp67``, which the repair settings had barred with every ``*xp*`` cell (``eco_final_hold_cells`` in ``flow/config.tcl``). The route step ran at commit 3a4790c, which bounds the last route at iteration 8 and changes nothing else in the stage. No run reached a final database, so there is no GDS and no sign-off from this run.

Repair
------

The extraction is run 29's own (``extracted_func.spef``), so the functional step started from the same figures: setup -222.2 ps and hold -116.9 ps on 3,292 endpoints. The slew and setup repairs gave run 29's results exactly (410 buffers, 629 cells resized, -103.6 ps). Hold repair then inserted 3,743 buffers, all of them ``HB4xp67``, where run 29 had inserted 6,806 ``BUFx2``, and stopped 3.8 ps short on one scan input, where run 29 had met its 10 ps margin everywhere. Setup kept its worst path at -103.6 ps, but its total went from -1.34 ns to -6.16 ns. The step wrote its database in 14 minutes (run 27: 50 minutes), and 8,912 nets were left to route again (run 29: 13,905)::

    [INFO RSZ-0046] Found 3292 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -116.926 | -19297.744 | g_lane[1].u_lane.l7_rate[3]_reg/D
        final |       0 |    3743 |            0 |    +1.1% |  -3.844 |  -3.844 | g_lane[3].u_lane.l0_valid_reg/SI
    [INFO RSZ-0032] Inserted 3743 hold buffers.
    wns max -103.6
    tns max -6158.1
    worst slack min -3.8
    eco_final: func, 8912 nets to route again

The shift step read shift hold at -80.3 ps on the repaired database's extraction and met its 10 ps margin with 634 buffers on 604 endpoints, where run 29 had needed 2,247 on 1,704, leaving 1,262 nets to route again. The last repair thus added 4,377 hold buffers against run 29's 9,053::

    worst slack min -80.3
    [INFO RSZ-0046] Found 604 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 634 hold buffers.
    worst slack min 10.0
    eco_final: shift, 1262 nets to route again

Last route
----------

The route step took the wires off 159,590 nets and routed on the kept global routes on 14 threads. A first start, with the bound of 24 iterations of commit 39006f1, was stopped after two counts so that the route would give a database within the working session; the start at commit 3a4790c repeated its counts exactly. It counted 7 to 24% fewer violations than run 28 and run 29 at each count, at a peak of 32.2 GB, and was stopped during its fifth count, after 66 minutes, to free the machine for run 31's main route::

    run 30: 149813  56826  51475  17214
    run 29: 169362  70447  65998
    run 28: 160465  66235  59936  22489  15898  12961  10938  9500  8298  7033  5037  4252  3328

Run 28 had taken 3 hours and 11 minutes to its last count, with 3,328 violations left. At run 30's rate the route would not have reached a clean database within the session either.

Not run
-------

The route did not finish, so the threshold swap, the final stage, the GDS, sign-off and the views did not run on this layout. Hold was not timed on the routed HB cells. The setup total that the HB cells cost on estimates (-6.16 ns against -1.34 ns) was not traced to its paths.
