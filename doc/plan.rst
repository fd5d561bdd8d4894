Denim-SCI specification
=======================

Denim-SCI is the screen-content intra mode-decision and reconstruction path of one AV1 encoder core. For every 4x4 or 8x8 block of 8-bit 4:4:4 video it evaluates four candidates in parallel, picks the cheapest, and emits the winner's reconstruction and quantized levels. The block is one flat ASAP7 macro, top module ``denim_sci``, closed at 1.125 GHz (889 ps) at the SS corner, 0.63 V and 100 C, with hold also checked at FF. It holds about 150,000 placed cells and nine SRAM macros. The plan sized it at 50,000 cells; the first synthesis at four lanes gave 159,000 cells, mostly storage that the throughput needs (replay stores, window patch buffers, source FIFO, cost table with eight read ports), so the planned size is corrected to about 150,000 cells. The sign-off limits set a cell count of 300,000, twice the corrected plan, and allow 1.5 times their count in the synthesized netlist. The ports, registers and field layouts are in the interface page, which is part of this specification.

Function
--------

A tile is coded in 8x8 cells in raster order. A cell is one 8x8 block per plane or four 4x4 blocks per plane in Z order, and the planes are interleaved Y, U, V at every block. Four candidate lanes evaluate each block in lockstep, two samples a cycle:

====  ==============================  ===========================================
Lane  Predictor                       Level coding
====  ==============================  ===========================================
0     horizontal (left column)        block DPCM along rows
1     vertical (above row)            block DPCM along columns
2     block copy with vector 0        plain
3     block copy with vector 1        plain
====  ==============================  ===========================================

Each lane forms the residual, the identity transform, quantization, dequantization and the inverse transform, the reconstruction, the squared error and the rate. The block cost is ``(SSE << 8) + LAMBDA * rate``. The lowest cost wins and ties go to the lower lane. Lane 0 is always enabled, lanes 1 to 3 follow ``LANE_EN``, and a block-copy lane whose vector is invalid is left out of the comparison by its valid bit. A reconstruction lane then recomputes the winner from replay buffers and emits its samples and levels.

Throughput is one block per plane at two samples a cycle, 2.25 Gsample/s, which carries 4K60 4:4:4 with 50% headroom. The lane count ``LANES`` is 4, the most that the window banks can serve (section "Memories").

Arithmetic
----------

The decoder half of the arithmetic follows the AV1 Bitstream and Decoding Process Specification, sections 7.11.2 (intra prediction), 7.12.3 (dequantization) and 7.13.3 (2D inverse transform process), for 8-bit video, identity transforms and a quantizer matrix of ones. ``Round2(v, n)`` is ``(v + 2^(n-1)) >> n`` with an arithmetic shift, and ``clamp16`` clips to -32768..32767. For a block of size ``s`` at (``x``, ``y``) in the tile, with source ``S`` and reconstruction ``Rec`` of the same plane:

Edge samples, with ``haveLeft = x > 0`` and ``haveAbove = y > 0``:

- ``A[j] = Rec[y-1][x+j]`` if ``haveAbove``, else ``Rec[y][x-1]`` if ``haveLeft``, else 127.
- ``L[i] = Rec[y+i][x-1]`` if ``haveLeft``, else ``Rec[y-1][x]`` if ``haveAbove``, else 129.

Predictors: lane 0 ``P[i][j] = L[i]``, lane 1 ``P[i][j] = A[j]``, lanes 2 and 3 ``P[i][j] = Rec[y+dy+i][x+dx+j]`` with the lane's vector, read from the window.

Forward transform of the residual ``r = S - P``, with a forward gain of 8:

- 4x4: ``a = Round2((r << 2) * 5793, 12)``, then ``t = Round2(a * 5793, 12)``.
- 8x8: ``t = r << 3``.

Quantization, rounding half away from zero: ``m = min((|t| * QRECIP + 32768) >> 16, 511)``, and the level ``l`` is ``m`` with the sign of ``t``.

Block DPCM gives the coded levels ``d``: lane 0 ``d[i][j] = l[i][j] - l[i][j-1]`` for ``j > 0``, lane 1 ``d[i][j] = l[i][j] - l[i-1][j]`` for ``i > 0``, and ``d = l`` otherwise and in lanes 2 and 3.

Rate, in 1/16 bit: the sum over the block of ``cost[min(|d|, 127)] + (16 if d != 0)``, plus ``bv0_rate`` in lane 2 and ``bv1_rate`` in lane 3.

Dequantization and inverse transform:

- ``q = clamp16(l * QSTEP)``.
- 4x4: ``u = clamp16(Round2(q * 5793, 12))``, ``v = Round2(u * 5793, 12)``.
- 8x8: ``u = clamp16(Round2(q * 2, 1))``, ``v = u * 2``.
- ``e = Round2(v, 4)`` and ``Rec = min(max(P + e, 0), 255)``.

Squared error ``SSE`` is the sum of ``(S - Rec)^2`` over the block.

With a legal ``QRECIP`` (interface, "Registers") every ``|l|`` stays under 511 and ``|q|`` under 4,800, so no clamp acts. The hardware uses this. It multiplies the level by ``QSTEP * 5793`` in one pass for 4x4 blocks, which folds the inverse row pass into the dequantizer constant exactly, and it leaves the clamps out. The reference model keeps every clamp and checks that none acts.

Cost table. At each tile start the converter reads words 0 to 31 of one CDF bank, 128 inverse cumulative values ``c[k]``, and writes 128 entries of 8 bits, each in the range 0 to 240. With ``c[-1] = 32768``, ``p = c[k-1] - c[k]`` (taken as 1 where it is below 1), ``e = floor(log2 p)`` and ``f`` the four bits below the leading one of ``p``, the entry is ``cost[k] = 16 * (15 - e) - f``, an estimate of ``-log2(p / 32768)`` in 1/16 bit.

Block copy validity. The reference area of the cell in cell row ``R`` and column ``c`` spans rows ``8R-32`` to ``8R-1`` and columns ``8c-24`` to ``8c+39``, cut at the tile's edges. The area lies wholly above the cell row, so a vector into the current cell row, such as (-8, 0) from a cell to its left neighbour, is invalid. A vector is valid when its whole reference block lies inside the area and the tile.

Configuration
-------------

Quantizer, lambda, lane enables and tile width take effect only at a tile start, once every block in flight has left the reconstruction lane, so that each block is coded under one configuration. The converter runs at the same point. The register ring accepts writes at any time into a staging copy. A commit moves the staging copy into a holding bank, which stays frozen until the core has copied it and its acknowledge has returned, and a commit made meanwhile waits and is transferred afterwards. The crossing is a four-phase handshake on a pending level and an acknowledge level, each through a two-flop synchronizer, and the holding bank is sampled by the core only while the pending level is high and therefore stable. A third level, open from a commit until the core has taken it, crosses through a synchronizer of its own, and a tile start goes on without a copy only while it is low.

Reset of one domain alone:

- A core reset empties the pipeline and the memories' valid state. After release the core asks the ring domain for one copy of the holding bank, whatever the pending level, and raises its ready outputs once that copy has landed. That copy takes a pending commit, and a commit that waits behind it goes to the first tile start. Without this request a core reset while nothing is pending would hang the block, since the copy waits for a tile start and the tile start waits for a candidate beat that is refused.
- A ring reset clears the staging and holding registers and the pending, waiting and open levels. Its state is synchronized into the core, which takes no copy while it lasts, so the core goes on coding with its last configuration.

Units
-----

============================  =====================================  ========================================================================
Unit                          Module                                 What it does
============================  =====================================  ========================================================================
Port registers                ``denim_port_in``, ``denim_port_out``  registered valid/ready skid buffers at every interface, placed at the pins
Block sequencer               ``denim_sequencer``                    pairs candidate and source beats, holds a block until its area is resident, issues blocks, keeps the source replay buffer
Window                        ``denim_window``                       four window SRAMs, per-bank write queues, read scheduling, 2-D sample select for block copy
Edge predictor                ``denim_edge_pred``                    left column and above rows per plane, above-row SRAMs, H and V predictors with the edge rules, replay FIFO of edge samples
Candidate lane                ``denim_lane`` (x4)                    residual to block cost, edge samples of the blocks in flight, predictor replay buffer in lanes 2 and 3
Cost table                    ``denim_cost_table``                   128 entries of 8 bits, eight read ports
CDF converter                 ``denim_cdf_convert``                  two CDF SRAMs, ping-pong state, conversion at tile start
Decision                      ``denim_decide``                       compare tree, tie rule, winner edge select, decision output
Reconstruction lane           ``denim_recon_lane``                   replays the winner, emits reconstruction and levels
Register ring                 ``denim_ring``, ``denim_regs``         ring node, staging and holding registers, crossings to the core
Wrappers                      ``denim_sram_256x64``,                 the only modules that name kit cells or macros
                              ``denim_sram_256x128``,
                              ``denim_clock_gate``, ``denim_sync``
============================  =====================================  ========================================================================

Lane pipeline and turnaround
----------------------------

A stage holds about 680 ps of logic at the slow corner, after scan flops, clock gates, 5% OCV, skew and 27 ps of uncertainty. The two general multiplies (quantizer and dequantizer) each take two stages: partial products reduced to carry-save form in the first, the carry-propagate add in the second.

=======  ======================================================================
Stage    Work
=======  ======================================================================
IS       issue register in the sequencer; the edge predictor selects the next block's edges a cycle earlier
BC       broadcast register: source pair, H and V predictor pairs, block-copy pairs
L0       lane input register: source and predictor pair
L1       residual and both forward passes (4x4) or the shift (8x8)
L2       quantizer multiply of the magnitude in carry-save form, with its rounding
L3       quantizer final add and clamp
L4       sign, level DPCM in lanes 0 and 1
L5       registered cost-table address, cost-table read
L6       dequantizer multiply with the folded row pass and the next rounding, carry-save
L7       dequantizer final add
L8       inverse column pass and final rounding as a carry select
L9       reconstruction with clip to 0..255, distance to the source, rate total
L10      squared error of the pair, lambda x rate left in carry-save form
L11      SSE and lambda x rate accumulate, low half of the block cost resolved
L12      upper half of the block cost
D0, D1   pairwise compares, winner with ties to the lower lane
D2       winner's edge samples registered at the edge predictor
=======  ======================================================================

Turnaround counts from the first cycle of a block's last row at L0 to the winner's edge samples being registered at the edge predictor. It must be at most 18 cycles, because at 4x4 the next block of the same plane reaches L0 18 cycles after its predecessor's last row: Y1 follows Y0 after U0 and V0, 24 cycles after Y0's first row. A 4x4 block's last pair enters L0 one cycle after its last row starts. Through the twelve lane stages and the decision's D0 to D2, the winner's edges are registered at the edge predictor 16 cycles after the row start, which is the turnaround that the own check measures. In the cycle in which they land, the edge predictor already selects the next block's edges through a bypass of the landing edges, and IS, BC and L0 follow, so the next same-plane block reaches L0 exactly 18 cycles after the row start. The loop has no spare cycle, no wire stage is allowed on it, and the decision unit stands next to the lanes' east ends. An 8x8 block's last row takes four cycles, so its turnaround is 18, with 96 cycles to its next same-plane block.

The loop binds where the next block's predictor depends on the block just decided: H in the right block of each 4x4 pair, and V on a tile's top row, where the above row is filled from the left neighbour. V for the lower pair of a cell uses the upper pair's bottom rows, a 42-cycle loop. Each lane keeps the edge samples of its last three blocks until the decision takes them.

The cell's bottom row of each plane goes into that plane's above-row SRAM through a 16-sample staging register, and the next cell row reads it one cell ahead. Since the word of cells ``2w`` and ``2w+1`` is written only after cell ``2w+1`` is decided, a tile must be at least 4 cells wide.

The reconstruction lane replays each block from three replay stores: the source pairs in the sequencer, the block-copy predictor pairs in lanes 2 and 3 (128 pairs each), and the H and V edges in a 16-entry FIFO at the edge predictor. Each store registers the read address and then the read data, so a replay read takes two cycles. The reconstruction lane holds every 4x4 winner 24 cycles before replaying it, so that every block replays at the 8x8 decision latency and an 8x8 block that follows 4x4 blocks leaves no gap on ``rec_``. The sequencer issues a block only when the replay stores have room for it.

Memories
--------

===========================================  ===============  ===========================================  ===================================================
Instances                                    Macro            Use                                          Organization
===========================================  ===============  ===========================================  ===================================================
``u_window_bank0`` .. ``u_window_bank3``     fakeram_256x64   block-copy window, 80-column circular store  4 x 2 patch a word, bank = {patch x[0], patch y[0]}
``u_above_y``, ``u_above_u``, ``u_above_v``  fakeram_256x128  above row, 3,840 samples a plane             16 samples a word
``u_cdf_bank0``, ``u_cdf_bank1``             fakeram_256x64   CDF ping-pong with the entropy coder         four 15-bit values a word
===========================================  ===============  ===========================================  ===================================================

The window holds ten tile columns by eight tile rows by three planes, 240 of 256 words a bank. A reference beat writes one word in each bank. An unaligned 4x4 block-copy read covers at most 2 x 3 patches and puts at most two reads on one bank. With two block-copy lanes the busiest bank sees 4 reads and 2 writes in an 8-cycle 4x4 block (75%). A third block-copy lane would take it to 100%, so ``LANES`` stops at 4. Writes wait in per-bank queues, reads take priority, and reads are made up to one block ahead. The reconstruction lane never reads the window.

Each SRAM's read data is registered before any logic, and each SRAM clock is gated by access in its wrapper. The macros have typical views only, so the constraints derate them by 10% and every figure that rests on their timing or power is an estimate. Each macro has a simulation model of the project's own behind its wrapper.

Clocks, modes and scan
----------------------

============  ============  ================================  =====================================
Clock         Port          Period                            Domain
============  ============  ================================  =====================================
``clk``       ``clk``       0.889 ns functional, 10 ns shift  everything but the ring node
``ring_clk``  ``ring_clk``  10 ns                             ring node and configuration registers
============  ============  ================================  =====================================

Uncertainty is 27 ps for setup and 8 ps for hold in both modes. The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz from the tester and ``scan_en`` is 1. The shift constraints hold it at the scan flops' SE pins rather than at the port, so that the clock gates' SE pins stay free and every register behind a gate is clocked. Scan has 16 chains whose lengths are equal within one flop, a lockup latch wherever a chain changes clock, and no chain ends on a synchronizer's first stage.

The chains are stitched by location after a rough placement, core-clock registers first, along horizontal stripes in alternating direction. Inside a stripe the registers of one clock gate are taken together. Arrivals differ most between gated branches of the tree, and every hop from one branch to another needs hold buffers, so this order keeps such hops to about one in ten (3,704 of 31,523 in run 6, against 22,426 of 30,741 in x order). Each core-clock chain then starts and ends on a register of the ungated clock, the nearest one to the end that the order gave. The scan ports make a chain's first and last registers port registers, whose clock must arrive within 5% of the period of the port registers' mean, and a gated branch can arrive later than that (run 17's chain 5 began on a cost-table entry 50.7 ps late). A chain with no ungated register of its own takes the nearest one from inside another chain in exchange for its end register, so the lengths stay as cut.

Clock gating
------------

Synthesis infers a clock gate for each group of registers that share a load enable (``clockgate`` in the synthesis script), so lane stages are gated by their valid and multiplier operands are held at zero outside valid cycles by the same enables. The slot pointers of the predictor replay buffers, the write enables of the source replay buffer and the window's row selects stay on the free clock. Enables on them were tried in run 19: the row selects' enable (a compare of each select with its last value) put 3,529 global-route overflows over the window, against 6 there in run 17, and with the other two alone the source replay read lost 460 ps at global route, so all three were withdrawn. The IBC port registers stay off every gate (section "Floorplan").

The tree above the gates runs in every load. A gate at the root of each lane and large unit, enabled by the unit's work in flight, was tried on run 18's tree and withdrawn. The tree balances every register to the deepest gated branch, so such a gate's clock arrives a whole subtree (about 560 ps at SS) before the registers that compute its enable, and the enables of the lane gates missed setup by up to 263 ps. The port registers' mean arrival moved up with it, and the source port's inputs missed by 291 ps. The run record gives the figures.

Floorplan
---------

The outline is a 3:2 rectangle whose core gives 53% utilization (standard-cell area of the synthesized netlist plus macro area, over the core area) at the first synthesis. The nine macros cover 8,427 um2. The outline is fixed at RTL freeze, at a core of 289.980 x 193.320 um with a 2.16 um margin on each side, a die of 294.300 x 197.640 um (58,165 um2), and the sign-off limits hold the die area to at most 58,166 um2. The derivation from the first synthesis is in the floorplan script's settings and in the run records.

- The window banks stand along the north edge in the west half, under the ``ref_`` pins, as two facing pairs (MY and R0) around pin channels. The window select and block-copy predictors lie directly south of them.
- The CDF banks stand on the east edge under the ``cdf_`` pins, facing west, with the converter beside them.
- The above-row SRAMs stand along the south edge in the east half, facing west. Their traffic is one read per cell, prefetched a cell ahead.
- Macros stay in R0 or MY, because their pins lie on M4 along one vertical edge. Pin channels are at least 8 um wide, and the channels between macros carry soft placement blockages. Each SRAM input has room for its hold buffers.
- The lanes run west to east from the edge predictor. The cost, decision and winner-select logic stand at their east end, the reconstruction lane runs along the north-east under the ``rec_`` pins, and ``lvl_`` is on the upper east edge. The ring node sits in the south-west corner by its pins.
- The cost table stands in the middle of the lane area as a fixed array of its 1,024 entry registers, 57 x 60 um (x 95 to 152 um, y 52 to 112 um), one entry to a tile of 7.1 x 3.75 um with its eight bits in two rows of four, and each group of eight entries (the same address bits 6 to 3) in a block of two tiles by four. The box stops 1 um short of the keep-out of the above-row SRAM ``u_above_y``. Each read port selects within a group first, inside the group's block, so that 16 group outputs a bit leave the array for each port, and selects among the groups beside its lane. Global placement keeps the array's box at half density, so that the read multiplexers spread over it with room for their wires. Left to the placer, the table and its multiplexers were packed into the north-east corner, away from two of the lanes, and detailed routing did not converge there.
- The sequencer's source replay store, 2,048 registers and their read multiplexers, lies along the top edge. Global placement keeps the store's corner (x 195 to 262 um, y 165 um to the top of the core) at 68% of its density, so that the registers and the hold and clock buffers added after placement leave room for their wires. Without it, the 20 um square at x = 220 um, y = 180 um held most of the detailed routes' violations.
- The IBC port registers are fixed 2 um inside the west edge beside their pins, since the search interface leaves 311 ps inside the block in each direction. Synthesis keeps them on plain load enables, off the clock gates, so that ``ibc_dec_ready`` reaches only a multiplexer in front of the decision port's registers.

Signals route on M1 to M7. M8 and M9 belong to the chip grid.

Power grid
----------

Rails run on M1 and M2, straps on M5 and M6, and the M7 straps are the block's supply pins. The chip grid's M8 straps cross them, and the IR analysis feeds each rail only at those crossings. The limits add 1.8 mW to each 256x64 macro and 3.0 mW to each 256x128 macro on top of their Liberty power, so the drop is an upper estimate. The limit is 3% static drop per rail.

Clock tree and routing
----------------------

Each tree is built after placement with BUFx4 to BUFx12 buffers, clusters of at most 20 sinks within 30 um, and M5 wire estimates. The SRAM clock pins sit behind their access gates, so they hang on the gated tree like any gated register. ``scan_en`` is buffered as a tree before the clock tree, because its port is held constant in functional mode and repair would skip it. The constraints are read again once the tree exists, so that the port budgets count from the registers' mean clock arrival. Setup is repaired before the tree and after it, and hold after it in both modes, with a 3 ps margin over the uncertainty. Hold repair may use the HB hold buffers, which the repair settings otherwise bar with every ``*xp*`` cell: HB4xp67 gives about 2.5 times BUFx2's delay at FF for 1.4 times its area, and took run 31's tree from 6,964 hold buffers to 3,732 cells. Every legalization from placement on keeps one free site on each side of every cell. Without it the tree's buffers and the hold buffers packed some 10 um bins to 98%, and the detailed route stalled. After the tree a cell may move up to 100 um across and 50 um up or down, since the register arrays of the window's write queues and the replay stores stand near 79% in 10 um bins, where the padding leaves no free site nearby.

The last repair stage brings the port registers toward the mean arrival of the clock, since sign-off allows them 5% of the period from it. A port register more than 30 ps early gets a clock buffer of its own, and one more than 30 ps late is moved one tree level up, from its leaf buffer's output to that buffer's input.

Signals route on M2 to M7 and clock nets on M4 to M7. The global router's capacity is reduced by 25% on every layer, and its rip-up is bounded at ten iterations. Setup is repaired on global-route wires, and hold is next repaired in the last repair stage. The detailed route stops after iteration 8 if it has not converged. The last repair stage (``make eco-final``) reads the routed database and times it on extracted wires. In ``func`` it moves the port registers' clocks and repairs slew, setup and hold, and in ``shift`` it repairs hold, each with a 10 ps hold margin, first with the HB hold buffers and then, where an HB cell's delay would break setup, with the smaller buffers. Only the new and resized cells move. The margin allows for the change of the wires in the route that follows. A wider margin in shift is not possible, since most scan hops between neighbouring flops have less than 20 ps of hold slack. Extraction runs in a session of its own for each mode, since it rewrites the wires that it reads, and the repairs read its SPEF. The stage then takes every signal wire off and routes the whole design again on the global routes that the database keeps, for up to twenty iterations, stopping earlier once no violation is left. The clean-up stage (``make eco-clean``) takes the wires off the nets that the last route's violations name and routes them again with every other wire kept, starting again, with the nets of the pins that it stopped on added, when the router finds a pin without an access point; with no violation in the report it passes the database on. The threshold-swap stage (``make eco-vt``) extracts that route in a session of its own and swaps LVT logic cells on the paths that miss setup to their SLVT twins, which have the same outline and pins, so no wire changes; it leaves alone any cell with a pin under 10 ps of hold slack. The timing-patch stage (``make eco-patch``) then edits that database where it stands. On the threshold swap's extraction it takes out the hold buffers on paths that miss setup where the hold slack behind a buffer, less the buffer's own delay at FF, keeps 12 ps, gives every clock pin over 50 ps of slew at SS a BUFx12 of its own (at the clock gate for an SRAM's clock, among the pins otherwise), puts a repeater halfway along any clock wire of more than 40 ps on the path of a sink that arrives over 100 ps after the mean, and delays the early port registers. It routes only the nets that it touched, with every other wire kept, extracts that route, and repairs slew, setup and hold in ``func`` and hold at the scan inputs in ``shift`` on the extraction, so that the repairs see the edited clock as routed. Shift repairs the scan inputs alone, since its other hold checks are the functional mode's and a shift repair at a 10 ns period puts hold buffers on paths that miss setup in ``func``. A second route of the touched nets follows. Each route starts again when it stops on a pin without an access point. The final stage (fill, GDS, netlist and SPEF) reads that stage's database.

Clock tree budgets
------------------

With 5% OCV a setup check takes the launch clock 5% late and the capture clock 5% early, and a hold check the other way round. Only the part of the tree that both ends share is credited back. The two ends of a lane path usually sit behind different clock gates, which part near the root, so every check loses about 10% of the insertion delay. The insertion delay is therefore bounded by a budget for that loss, and the skew by what setup and hold repair can absorb.

A lane stage holds about 680 ps of logic, which leaves 209 ps of the 889 ps period. A scan flop takes about 80 ps from clock to output and 20 ps of setup at SS with the tree's 20 to 40 ps of slew, and the uncertainty is 27 ps, so 82 ps are left for the tree. Half of that, 40 ps or 4.5% of the period, is given to the derate, which bounds the insertion delay to 400 ps at SS. The other half is given to skew.

Hold leads to the same skew. At FF a flop takes about 30 ps from clock to output and needs up to 10 ps of hold, so two flops with no logic between them have 20 ps of their own. Against it stand the 8 ps hold uncertainty, about 20 ps of derate on the shorter FF tree, and the skew. With 40 ps of skew such a path needs about 50 ps of hold buffers at FF, two or three cells, and a path with a few gates needs none. Gated branches 300 ps apart, as in the trees so far, need hold buffers on nearly every short path between them.

``ring_clk`` has a 10 ns period, so setup sets no bound on its tree, and its budget follows from hold alone. The same figures are used for it.

=============  ==================================  =============
Clock          Insertion delay at SS, every sink   Skew at SS
=============  ==================================  =============
``clk``        at most 400 ps                      at most 40 ps
``ring_clk``   at most 400 ps                      at most 40 ps
=============  ==================================  =============

The budgets are measured on the final database with its extracted wires, the slow libraries alone, propagated clocks and the ``func`` constraints without the derate, since the budget adds the derate itself. The insertion delay is the late arrival of the rising clock at a sink. Sinks are the clock pins of flops, latches and SRAMs, because each SRAM launches and captures like a register behind its access gate. Clock gates are nodes of the tree and are not sinks. Skew is the latest minus the earliest arrival over the sinks of one clock. The clock tree check (``make check-clock-tree``) measures both.

Targets
-------

=============================================  =================================================
Target                                         Bound
=============================================  =================================================
Setup and hold, every mode, SS and FF          met with extracted parasitics and 5% OCV
SLVT cells                                     at most 25% of cells
Flops behind clock gates                       at least 90%
Idle power (no blocks, ring running)           at most 15% of full load
Partial load (two lanes, half block rate)      at most 45% of full load
Block turnaround                               at most 18 cycles
Static IR drop                                 at most 3% per rail
Clock insertion delay and skew at SS           see the clock tree budgets
Sustained rate                                 2000 samples per 1000 cycles
=============================================  =================================================
