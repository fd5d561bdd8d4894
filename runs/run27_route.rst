Run 27: the last repair again, and a last route that keeps the untouched wires
===============================================================================

Run 27 took run 24's databases through the main route (commit c22224f, with the registers' mend of commit 65fdbe9; ``runs/run24_full.rst``) into the last repair stage again, with extraction in sessions of its own (commit 0c4742c), and tried to route only the nets that the repair changed, keeping every other wire (commits 0c4742c to cec3f84). It ran in a clone of the repository with a copy of run 24's build folder, on 14 threads. ``make -s`` found every stage's input hash from synthesis to the main route equal to run 24's, so those stages did not run again. The route did not finish, and there is no final database, no GDS and no sign-off from this run. Commit 5409fd4 returns the stage's route to run 24's, which takes every wire off; the extraction sessions stay.

Extraction rewrites the wires that it reads
-------------------------------------------

A route of the changed nets alone, started on run 24's shift-repaired database, counted 3,850,476 violations at 30% of its first iteration, at 37.7 GB and growing, and was stopped. Two routes of the main route's own database, with the same script and no repair, separated the cause. As routed, the first iteration counted 333 violations at 30% (the main route had ended with 1,209); extracted in the same session before the route, it counted 4,098,560::

    route.odb as routed:          Completing 30% with 333 violations.
    route.odb extracted first:    Completing 30% with 4098560 violations.

The repair steps had extracted in the session that wrote their databases, so every kept wire reached the route as extraction had left it. Run 25's trial had started on such a database; whether the databases of the earlier kept-wire routes (runs 16, 21 and 22) had been through extraction was not read. The router counts violations only at the end of a batch of workers: every route of this design shows none at 10% and 20% of its first iteration, so run 25's trial, stopped at 20%, had seen no count at all.

Commit 0c4742c gives extraction a step of its own in each mode (``extract_func`` on the main route's database, ``extract_shift`` on the functional repair's), whose SPEF the repair steps read. With the functional SPEF equal to run 24's but for its date line, the repair steps gave run 24's figures again: 48 port-register clock buffers and 3 late registers moved, 412 slew misses repaired, 7,142 hold buffers, -69.8 ps of setup and +8.6 ps of hold on estimates, 14,014 nets to route, in 50 minutes, of which the incremental global route took 30; in shift, 2,380 hold buffers for 1,824 endpoints and +10.0 ps, 4,533 nets, in 7 minutes::

    [INFO RSZ-0032] Inserted 7142 hold buffers.
    wns max -69.8
    worst slack min 8.6
    eco_final: func, 14014 nets to route again
    [INFO RSZ-0032] Inserted 2380 hold buffers.
    worst slack min 10.0
    eco_final: shift, 4533 nets to route again

Route of the changed nets
-------------------------

The route step read the shift step's database, in which 17,795 nets had no wire, and routed them with every other wire kept. Its first iteration ended at 112,216 violations in 12 minutes and its second at 32,402 in 9 more (run 24's route of every net: 160,890 and 65,551), at a peak of 32.4 GB (33.2 GB in another start). But it stopped on a pin with no access point (``DRT-1231``) five times, each time on flop pins that no earlier start had named: twice in the first iteration and three times in the third::

    [ERROR DRT-1231] Pin u_window.g_buf\[1\].g_lane\[0\].g_row\[0\].g_col\[1\].patch\[1\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_window.g_bank\[3\].queue_data\[0\]\[27\]_reg/D does not have access point
    [ERROR DRT-1231] Pin g_lane\[3\].u_lane.g_replay.replay_slot\[82\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_window.g_bank\[3\].queue_data\[1\]\[2\]_reg/D does not have access point
    [ERROR DRT-1231] Pin u_window.g_bank\[3\].queue_addr\[0\]\[1\]_reg/D does not have access point
    [ERROR DRT-1231] Pin g_lane\[1\].u_lane.u_arith.l7_product\[26\]_reg/SI does not have access point

The wrapper of commit 0c4742c (``flow/eco_final_route.sh``) took the wires off each named pin's net and started again from the shift step's database, so each stop cost the whole route up to it. The six nets still had their wires in the shift step's database, so the repair had not touched them or resized their cells, and it held every other cell in place. For the five pins read, the preferred access point stored in the database equalled the one that a pin-access run in a session of its own computed. In the router's source this error is raised when a worker finds a pin of one of its nets with no access point inside the worker's routing box; the boxes shift from one iteration to the next, which would explain why each iteration found new pins. Each start found one more, so the number still hidden is not known.

The pins that stopped the route stand close to the repair's work. The cell of one of them has a changed net on another pin, and the centres of the other five cells stand 0.3 to 2.5 um (in x plus y) from the centre of a cell with a changed net. A trial after commit cec3f84 took off, with the changed nets, the wires of every net with a pin on a cell that a changed net reaches: 31,075 more nets (2,428 of them clock nets) on 28,876 cells, 48,884 to route in all. It stopped at 70% of the first iteration on the first pin again (``patch[1]_reg/SE``, whose cell has no changed net and stands 2.5 um from one)::

    exp10: 17809 changed nets on 28876 cells; took the wires off 31075 more nets (2428 clock)
    [ERROR DRT-1231] Pin u_window.g_buf\[1\].g_lane\[0\].g_row\[0\].g_col\[1\].patch\[1\]_reg/SE does not have access point

Taking off the wires of every net with a pin on a cell within 1 um of a changed net's cell would leave about 21,800 of the 158,211 wired nets in place (136,456 nets to take off; 147,846 within 2 um), so on this repair a route that keeps wires near the repair's cells is nearly a route of every net.

Commits 5504ce3 to cec3f84 let the wrapper save a checkpoint (commit 9525509 corrects its last iteration by one): a start routed iterations 0 and 1 with the six nets' wires off and wrote its database (32,457 violations), and the next start routed on from it. That start made no progress: its first two iterations both ended at 32,434 violations, and it was stopped in its third. Started on a database in which every net has wires, the router ripped up none of them, so a stop cannot be resumed from a saved database, and with a new stop in nearly every start, this route cannot finish on this design as it stands. Commit 5409fd4 removes the wrapper and the checkpoints and goes back to run 24's route of every net; the scripts run at commit cec3f84.

The 32,457 violations after iteration 1 were led by shorts (10,000 or more, the report's limit for a type), end-of-line keep-outs (10,000 or more), metal spacing (3,276), end-of-line spacing (2,456) and cut spacing (2,145), where the new nets met kept wires.

A full global route after hold repair
-------------------------------------

Run 26's main route had converged slowly after a hold repair at global route whose incremental route, in a session of its own, placed the changed nets without the other nets' usage. A trial read run 26's hold-repaired global-route database and routed every net globally again in a new session, on 6 threads, beside CI. It did not help: 483 overflows against 219, 2.155 m of wire against 2.107 m, and setup -198.8 ps and hold -58.4 ps on the new guides, against -97.0 ps and -37.3 ps on run 26's::

    Total          7485915       3033248           40.52%            11 /  3 / 483
    exp9: after a full global route
    wns max -198.8
    worst slack min -58.4

Not run
-------

No route of this run finished, so there is no final database, GDS, extraction of a final layout, sign-off or hand-off view from it, and the sign-off figures of ``signoff/pending`` are still run 22's. The route of every net, which the stage now runs again, was started twice and stopped in its first iteration, to free the machine for the trials and CI; run 24's reached 12,767 violations after six iterations and 110 minutes. Whether a kept-wire route avoids ``DRT-1231`` with other router settings was not tried, nor one with the wires off every net within 1 um of the repair's cells, which is nearly every net.
