Run 6: the frozen RTL to GDS and the first whole sign-off
=========================================================

Run 6 took the frozen RTL of commit 954193c through every stage from a clean worktree: synthesis to placement with the flow of commit baf29de on 8 threads, the clock tree, global and detailed route and the final stage with that of commit 100fc1f on 12 threads. The two commits differ only in the fill cells and the make targets of sign-off. It is the first run with the scan chains ordered by clock gate.

Placement
---------

Synthesis gave 151,458 cells (21,276 um2 of standard cells). Scan stitched 31,523 flops into 16 chains of 1,970 or 1,971 flops with one lockup latch. Ordered by clock gate inside each stripe, 3,704 hops of the chains pass from one gated branch to another, where run 4's order by x alone gave 22,426 of 30,741 on nearly the same netlist. Placement ended with 144,955 cells and 24,066 um2 on the frozen core at 58.3%::

    place:      2 violating setup endpoints in u_edge_pred
    place:      1 violating setup endpoints in u_recon_lane
    wns max -1.8
    tns max -2.9
    worst slack min -14.0

Clock tree
----------

The stage buffered ``scan_en`` (3,127 buffers) and built the trees as in run 4: 1,131 clock gates on ``clk`` and 1,582 register clusters on ``clk_regs``, joined at the port, with 304 delay buffers to balance them. Right after the tree, setup read -173.0 ps (TNS -11.8 ns). Repair brought it to -70.1 ps with nine endpoints left, the worst four on clock-gate enables::

    _260969_/ENA (ICGx1_ASAP7_75t_L)     1181.8 1251.9  -70.1 (VIOLATED)
    _260968_/ENA (ICGx1_ASAP7_75t_L)     1222.8 1272.0  -49.2 (VIOLATED)
    u_cand_port.main_data_q[51]_reg/D (SDFHx1_ASAP7_75t_L) 1289.2 1302.8  -13.6 (VIOLATED)

A gate's clock pin is reached 1 to 3 buffer levels before its registers, so its enable path has that much less time than a register's. Hold repair found 7,376 endpoints under the 10 ps margin, against 21,797 in run 4, and inserted 10,995 buffers (run 4: 23,434), leaving the worst hold at +5.8 ps on placement estimates. The design area came to 35,591 um2 (63%).

Global route
------------

The global route had no overflow after rip-up, against 30 in run 4, with 1,685,506 um of wire::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1188368        584639           49.20%             0 /  0 /  0
    M3             1717435        717382           41.77%             0 /  0 /  0
    M4             1322289        511626           38.69%             0 /  0 /  0
    Total          7487510       2334060           31.17%             0 /  0 /  0

On global-route parasitics setup read -103.9 ps (TNS -6.97 ns) and hold -28.1 ps. The worst setup paths are the L6 entries of lanes 0 and 1, whose cost-table address crosses to the table's band through three wire buffers and a chain of three BUFx2 fanout buffers (about 230 ps), and whose capture clock arrives 68 ps before the launch clock. No repair runs at this stage.

Detailed route
--------------

The detailed route took 16 minutes for pin access and then converged much more slowly than run 4's, which had reached 49 violations at its fourth iteration and 1 at its eighth:

=========  ===========  ==================
Iteration  Violations   Elapsed (minutes)
=========  ===========  ==================
0          91,968       29.5
1          29,403       28.8
2          26,184       25.1
3          6,215        16.9
4          3,772        11.4
5          2,891        10.1
6          2,670        9.7
7          2,586        9.7
=========  ===========  ==================

From the fifth iteration on, each pass took ten minutes on about two of its twelve threads (CPU time over elapsed time), so the remaining violations sat in a few regions that the workers could not share. The run was stopped in its eighth iteration, after 2 hours 41 minutes, since it would not have ended within the session, and it gives no database. The router writes its markers only when it ends, so the route stage now writes them after every iteration (``-drc_report_iter_step``).

Diagnosis
---------

Placement left no 10 um bin over 86% full (cell area over bin area, macros aside). After the clock tree stage, bins in the lanes' west end (x 70 to 100 um, y 50 to 80 um), around the sequencer (x 150 to 190 um, y 110 to 130 um) and under the reconstruction lane (x 180 to 200 um, y 160 to 180 um) were 95 to 98% full:

=================  =================  ===================
Bin (x, y, um)     After placement    After the tree
=================  =================  ===================
70, 70             under 73%          98.4%
170, 120           under 73%          97.1%
190, 160           under 73%          96.8%
=================  =================  ===================

Those bins hold 67 to 100 clock buffers each. The tree stage added 5,700 clock buffers (1,306 um2, almost all BUFx12), 2,123 dummy loads (267 um2) and 310 delay buffers, beside 10,995 hold buffers (802 um2) and 3,127 ``scan_en`` buffers, and legalization packed them against the placed cells with no space between. Every clock gate gets a subtree of its own with one to three BUFx12 levels, so areas with many gates collect many large buffers.

The fix is in the legalization: placement, the clock tree stage and the ECO now keep one free site on each side of every cell when they legalize (``detail_padding``). Run 7 repeats the flow from placement with it. Smaller subtrees below the clock gates (BUFx4 and BUFx8 leaves, no dummy loads) are the next step if the padding alone does not bring the route down; splitting large gates into copies of at most 24 registers was tried on run 6's placement and gave no gain (-84.6 ps after repair against -70.1 ps, and about the same 610 ps of insertion). A tree from a buffer list of BUFx4 and BUFx8 without dummy loads, tried on run 7's placement, still had 5,700 buffers, 4,700 of them BUFx12 (the root buffer's cell), so the buffer list alone does not shrink the subtrees.

Not run: with no routed database, there is no extraction, GDS, whole sign-off, IR figure, view, or power and scan figure on a final netlist in this run.

Power with the clock tree
-------------------------

``scripts/power.py --estimate`` ran on run 6's global-routed netlist (placement-estimated parasitics, TT corner), the first estimate with a clock tree. Both ratios now miss::

    power: FAIL idle at 21.3% of full load, over 15%; partial at 48.4% of full load, over 45%:
      full 45.746 mW, idle 9.732 mW (21.3%), partial 22.139 mW (48.4%), 1091 s

=====================  ========  ========  =========
Figure (mW)            Full      Idle      Partial
=====================  ========  ========  =========
Standard cells         45.7      9.7       22.1
Clock network          16.4      7.1       10.4
Sequential             15.2      2.4       6.7
Combinational          14.2      0.2       5.0
=====================  ========  ========  =========

Run 3's estimate without a tree gave 8.9% and 40.9%. The tree is the difference. In idle the gated subtrees stop, but the 352 buffers to the clock gates, the 310 delay buffers that balance them and the 107 buffers of the register tree run on, all BUFx8 and BUFx12. Under load the gated subtrees add 5,241 buffers, almost all BUFx12, about six registers to a buffer, and 2,123 dummy loads. A leaner tree serves both the power ratios and the routing density.
