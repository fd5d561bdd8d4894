Run 33: make signoff from synthesis
===================================

Run 33 is ``make signoff`` on commit 9600738, whose clean-up route stage passes a database without violations on (``make eco-clean``), on a replaced machine with an empty build folder. Every stage ran from synthesis on 14 threads: ``make eco-final NUM_CORES=14``, then ``make signoff NUM_CORES=14``, which ran the clean-up route, the threshold swap, the final stage, the GDS, the shift timing check, ``signoff run signoff/denim_sci.toml -j 14 --record`` and the project's own checks. The flow's settings are run 32's: the screen at 68% over the replay store's corner at placement and the bound of twenty iterations on the last route.

Synthesis to global route
-------------------------

Synthesis gave 152,539 cells (29,679.7 um2 with the macros; run 32, from the same RTL and synthesis script: 151,852). What makes the two counts differ was not read. The scan stage gave 31,527 flops in 16 chains with one lockup latch and 3,691 changes of clock gate (run 32: 3,834).

=========================================  ==========================  ==========================
Stage                                      Run 33 (14 threads)         Run 32, 68% (7 threads)
=========================================  ==========================  ==========================
Placement: cells, utilization              144,874, 58.5%              144,612, 58.4%
Placement: setup, hold                     -16.9 ps, -13.7 ps          -20.2 ps, -14.1 ps
Tree: setup, hold after repair             -16.7 ps, -16.3 ps          -14.9 ps, -7.5 ps
Shift: hold endpoints, hold cells, left    1,866, 1,834, -5.0 ps       1,398, 1,371, -0.2 ps
Global route: overflows                    0                           125
Global route: setup after repair, total    -53.3 ps, -0.11 ns          -69.6 ps, -1.82 ns
Global route: hold                         -56.3 ps                    -55.8 ps
=========================================  ==========================  ==========================

The shift stage removed 721 buffers and inverters that fed only a rewired scan input before its repair.

Main route and last repair
--------------------------

The main route ran its eight iterations in 58 minutes at a peak of 29.6 GB and ended with 125 violations (run 32: 49)::

    88490 24943 22869 3014 1095 568 251 144 125

The last repair (``make eco-final``) read -101.6 ps of setup (-2.32 ns in all) and -59.2 ps of hold on the main route's extraction in func. Its func step added or resized 2,287 cells and ended at -0.3 ps and -31.1 ps on its own estimates, with the hold miss left at ``u_cdf_convert.armed_q_reg/SI``; its shift step read -102.8 ps of hold and added 339 hold buffers to +10.0 ps. The route step took the wires off 157,211 nets and routed on the kept global routes, and reached no violation after iteration 16, in 74.7 minutes at a peak of 30.2 GB::

    91201 25769 23479 3931 1661 1017 408 278 160 91 18 10 10 2 2 2 0

This is the first layout of the mended registers whose route ends without violations.

Clean-up route, threshold swap and final stage
----------------------------------------------

The clean-up stage read the last route's empty report and passed the database on in one start::

    eco_clean: the last route left 0 violations on 0 nets
    eco_clean: no violation to route again
    eco_clean: wrote build/denim_sci/eco_clean/eco_clean.odb

At commit 0cfe279 this path ended with a top-level ``return``, which OpenROAD counts as an error, and the make target looked for a line that it did not print, so ``make signoff`` stopped here and deleted the database.

The threshold swap read -190.8 ps of setup (-4.41 ns in all) and -8.2 ps of hold on the last route's extraction. Three passes swapped 900 cells to SLVT (3,254 SLVT cells of 163,881) and left -112.8 ps and -0.70 ns on 51 endpoints, where no cell on the failing paths could be swapped. The final stage times the final database at the same figures. Its worst path runs from the ``rec_ready`` input, constrained at half the period after the port clock, through two ``HB4xp67`` hold buffers and two ``BUFx4`` cells on the input, and an ``HB4xp67`` hold buffer that drives 9.3 fF with a slew of 124.4 ps and takes 159.4 ps, to ``u_rec_port.skid_valid_q_reg``; the next are the clock gates that the same input enables (-73.4 ps and -68.8 ps) and the decision and candidate port registers (-28.5 ps and less)::

    u_rec_port.skid_valid_q_reg/D (SDFHx1_ASAP7_75t_L) 1324.5 1437.3 -112.8 (VIOLATED)
    _263145_/ENA (ICGx1_ASAP7_75t_L)     1187.9 1261.3  -73.4 (VIOLATED)
    _263146_/ENA (ICGx1_ASAP7_75t_L)     1200.8 1269.7  -68.8 (VIOLATED)
    u_dec_port.main_data_q[8]_reg/D (SDFHx1_ASAP7_75t_L) 1313.2 1341.7  -28.5 (VIOLATED)

The GDS was written with 0 errors, and the shift timing check on the final database timed all 31,527 scan flops, the 29,747 behind the 1,144 clock gates among them, with the hop into the lockup latch at +17.4 ps of hold slack.

The routed layout (M2 to M9 of the final GDS) is ``runs/layout_run33.png`` and the placement of the final database ``runs/floorplan_run33.png``.

Sign-off
--------

``signoff run signoff/denim_sci.toml -j 14 --record`` ran every check in both modes on the final database and GDS in 113 minutes and ended::

    SIGNOFF OPEN denim_sci (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing passed with no rule violation, short or open on 163,054 signal nets, and DRC, LVS (the kit has no LVS deck: metal and vias traced to the cells' pins), equivalence, gate-level simulation (24 of 24), crossings, the power grid and IR drop passed, with the bench, coverage and mutants. Its figures, which ``--record`` wrote to ``runs/signoff.csv``:

=========================  =====================================================================================
Check                      Run 33
=========================  =====================================================================================
Setup                      -116.7 ps at SS in func, 82 of 65,043 endpoints, -0.96 ns in all, ``rec_ready`` to ``u_rec_port.skid_valid_q_reg/D``; met in shift
Hold                       -0.16 ps at FF in func and in shift on one endpoint, ``scan_in[0]`` to the first flop of chain 0
Clock slew                 258.6 ps at TT on 21 of 31,532 clock pins against 60 ps, led by ``u_cdf_convert.prev_q[8]_reg/CLK``, one of the 7 port registers that the last repair moved one tree level up
Port registers             every one inside 44.45 ps of the mean: clk 28.6 ps worst of 1,099, ring_clk 25.9 ps of 30
Data slew                  30 pins over 320 ps at SS in each mode, worst 367.5 ps at window bank 3's clock gate output
IR drop                    0.69% on VDD (4.8 mV), 0.62% on VSS, against 3%
Power                      71.7 mW at TT on the workload run
Wire, synthesis cells      1.534 m; 152,530 cells at synthesis
=========================  =====================================================================================

The project's own checks ran beside it (``make signoff-own``): turnaround 18 cycles (limit 18), no X on the control outputs after reset, 94.3% of flops behind clock gates (at least 90%), 2.0% SLVT cells (at most 25%), 16 of 16 scan chains shifted in simulation of the final netlist, all passed. Power and the clock tree missed, as before: idle 22.1% and partial load 48.9% of full load at TT (51.69, 11.44 and 25.28 mW), clk insertion up to 692.8 ps with 265.4 ps of skew and ring_clk skew 63.6 ps. The floorplan check failed every scan chain, since its trace stopped at the first HB hold buffer on a scan path; commit 085db36 lets the trace pass through HB cells as through BUF cells, and the check then passed every item on this database (16 chains of 1,970 to 1,971 flops). ``make signoff`` exited with 2, from the own checks that missed; the sign-off command itself exited with 0.

Hand-off views
--------------

``make views`` then wrote the hand-off views from the final database in 22 minutes, on 4 threads, and ``make check-views`` read them in 7 minutes. The abstract (outline 294.300 x 197.640 um, 680 signal pins, each on its edge), both SDCs and every input and output at FF passed; at SS the models differ from the flat timing by more than 8 ps at 23 outputs and 11 inputs::

    check_views: FAIL slow input hold slack: 11 ports differ from the flat timing by more than 8 ps, up to +9.1 ps at ibc_cand_data[56]
    check_views: FAIL slow output hold slack: 23 ports differ from the flat timing by more than 8 ps, up to -9.2 ps at ibc_dec_data[5]
    check_views: FAIL slow output setup slack: 23 ports differ from the flat timing by more than 8 ps, up to +10.1 ps at cdf_ready

Not run
-------

No ECO on the routed database for the last setup, hold and slew misses; the flow ran as committed. The placement, route and sign-off were not run again on 4 threads, the make targets' default.
