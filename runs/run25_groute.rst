Run 25: clock layers and hold repair at global route
====================================================

Run 25 is six trials on run 24's databases at commit 97b5d8d, each in a build folder of its own, beside run 24's last route or run 26's global route. Three changed the clock tree or its routing layers and were not kept. Two repaired hold on run 24's global route, which the global route stage then did from commit e3e39ef until run 26's main route withdrew it (commit a3e5c2e). The sixth routed the last repair's changed nets alone and was stopped.

Cause
-----

Run 24's worst hold path at global route is clocked through a leaf-split buffer that takes 130.7 ps at FF (see the diagnosis in the record of run 24). The buffer itself drives four registers within 5 um. Its input net, ``clknet_4_15_0__142166_``, joins five pins over a box of 131.9 um half-perimeter, but its global route holds 437 um of guides, on M4 (124 um), M5 (143 um), M6 (71 um) and M7 (90 um). Of the 7,293 clock nets, 401 span more than 10 um and got more than twice their span plus 20 um of guides. The tree was balanced on Steiner estimates on M5, so each such detour adds its own delay to one branch. On the tree as built, before the stage's repair, 3,236 data pins and 1,496 scan inputs had less than the 3 ps hold margin.

The clock nets route on M4 to M7, and M4 is the most crowded horizontal layer (49.6% used, 135 of run 24's 219 overflows), so both trials took M4 away from them.

Clock layers
------------

The first ran the global route stage alone, on run 24's shift-repaired tree, with the clock nets on M5 to M7. The second also estimated the tree on M6 and built it again from run 24's placement, with the clock nets on M6 and M7, and was stopped after the first global route. The first ran the stage's repair as well, which took setup from -280.6 to -95.6 ps, but its global route had left twelve times run 24's overflow, nearly all of it on M6::

    M6              946468        368521           38.94%             9 /  0 / 2519
    Total          7485914       2962957           39.58%            15 /  1 / 2652

=====================================  ==============  ==============  ==============
Stage                                  Run 24          M5 to M7        M6 and M7
=====================================  ==============  ==============  ==============
Tree hold buffers                      6,964           run 24's        6,774
Tree setup and hold (ps)               -31.3, -5.5     run 24's        -20.9, +0.3
Shift hold buffers                     3,174           run 24's        3,927
Global route overflow                  219             2,652           4,219
Wire (m)                               2.107           2.108           2.094
Setup before the stage's repair (ps)   -308.7          -280.6          not read
Setup after the stage's repair (ps)    -140.1          -95.6           not run
Hold (ps)                              -91.9           -107.1          not read
=====================================  ==============  ==============  ==============

With M4 gone, every horizontal clock segment goes on M6, which has fewer tracks than M4 at its wider pitch and loses 32.4% of them to the power grid and the macros (M4: 25.7%), and M6 overflowed. The clock layers stay at M4 to M7. A third trial built the tree again with the tree builder's own repair of long clock wires (``-repair_clock_nets``), and the tree stage ended as run 24's, with the same 6,964 hold buffers and -31.4 ps of setup, so the builder finds no net over its wire limit and the long nets appear only once they are routed. A remedy has to shorten or straighten the long nets of the gated subtrees within those layers, and none was tried here.

Hold repair at global route
---------------------------

The fourth trial read run 24's global route database, which the stage's setup repair had already changed, and repaired hold in ``func`` on the global-route wires at the tree stage's 3 ps margin and a limit of 10% of the cells, then legalized and routed the changed nets incrementally. On one thread it took four minutes::

    [INFO RSZ-0046] Found 1225 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2527 hold buffers.
    worst slack min -37.3
    worst slack max -97.0
    tns max -2671.0

Legalization moved cells by 0.2 um on average and 37.9 um at most, and added 2% to the wire length on placement estimates. After the incremental route, 33 data and scan inputs were under zero and 3 under -10 ps. The worst is clocked through ``clkbuf_2_0_0__142542_``, whose input net carries 48 fF and takes 94.6 ps at FF, so it is again a detoured clock net of a gated subtree. The fifth trial locked the 7,293 clock buffers and gates during legalization and gave the same figures, so the hold that is left does not come from moved clock cells.

=====================================  ==============  ===================
Run 24's global route                  Before          After hold repair
=====================================  ==============  ===================
Hold (ps)                              -91.9           -37.3
Hold endpoints under the margin        1,225           33 under zero
Setup WNS (ps)                         -140.1          -97.0
Setup TNS (ns)                         -1.85           -2.67
Hold buffers added                                     2,527
=====================================  ==============  ===================

Run 4 had found hold repair at global route too slow to keep, and the stage left hold to the tree stage and the last repair. Here it took four minutes and less than a third of the 7,142 buffers that the last repair needed on run 24's main route, so commit ad7a00f made the global route stage repair hold after setup, as this trial did, in a session of its own on the setup-repaired database, since in the session that routed, the repair routes the dirty nets again after every buffer and had not ended after 23 minutes in run 26's first start. Run 26's main route then converged far more slowly than run 24's, and the repair was withdrawn.

Kept wires in the last route
----------------------------

A sixth trial read run 24's shift-repaired database, in which the last repair had taken the wires off the 17,795 nets that it changed and kept every other wire, and ran the detailed route on those nets alone, on 12 threads, with a script that takes the wires off any net named in a ``DRT-1231`` stop and starts again. Run 21's database had stopped with ``DRT-1231`` at 20% of the first iteration. Here the first iteration passed 20% with no violation in 4.8 minutes, but at 30.6 GB beside run 26's global route, and it was stopped to keep the machine's memory, so whether such a route converges is not known. The router counts violations only at the end of each batch of workers, and every route of this design showed none at 10% and 20% of its first iteration, so the count said nothing. Run 27 found that this database gives the route 3.85 million violations by 30%, since the repair had written it after extraction. The trial script is not in the tree::

        Completing 10% with 0 violations.
        elapsed time = 00:02:33, memory = 18651.49 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:04:48, memory = 30640.22 (MB).

Not run
-------

No trial ran a sign-off check, and only the sixth, which was stopped, ran a detailed route. The second and third ran no repair at global route. The hold repair at global route was not run in ``shift``. Its effect on the detailed route was not seen in these trials, and run 26 shows it.
