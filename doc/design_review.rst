Design review
=============

The architecture plan was reviewed against the requirements alone, in three passes that each looked for one kind of failure across the whole design: ordinary operation, limits and mode changes, and the budgets. A second reading of the plan added the cases R1 to R4. Each row gives the failing case, its severity, the fix that the specification now carries, and the bench run or flow run that covers it. Bench runs are named by their ``+test`` plusarg in ``tb/denim_sci_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Every reference beat writes all four banks, so a sliding 32-row window costs 4 writes per bank per 4x4 block. With two block-copy lanes of equal patch-row parity at an odd row offset, two banks are busy 8 of 8 cycles.
     - Serious
     - 4x4 blocks in Z order inside 8x8 cells, so the window is fetched once per 8 rows (2 writes per bank per block, busiest bank 75%). Per-bank write queues, reads one block ahead, ``LANES`` capped at 4.
     - ``workload`` (both vectors at odd row offsets, equal parity, ``samples_per_kcycle``), ``window`` (gaps on ``ref_``)
   * - 2
     - A 64-column store holds only the area, so at every second 4x4 position the area's first and last four columns share one slot.
     - Serious
     - 80-column circular store, ``ref_addr`` the bank word index, blocks held until their area is resident.
     - ``window`` (vectors into the area's first and last four columns on consecutive blocks, late ``ref_`` beats)
   * - 3
     - In raster order with mixed sizes, an 8x8 block after a 4x4 pair needs a column that is not coded yet.
     - Serious
     - Z order inside 8x8 cells, left column of 8 per plane written by halves, upper-pair bottom rows kept per plane.
     - ``mixed`` (split and unsplit cells alternating along each row)
   * - 4
     - The reconstruction lane has no H or V predictor once the left column has been overwritten.
     - Serious
     - Replay FIFO of each block's edge samples at the edge predictor, as deep as the blocks in flight.
     - ``mixed`` (H and V winning alternately, ``rec_ready`` low for 200 cycles)
   * - 5
     - A configuration write taken at a block boundary applies to later stages of earlier blocks.
     - Serious
     - Configuration takes effect only at a tile start, after the pipeline has drained.
     - ``tiles`` (staged writes at each of the 24 cycle offsets of a 4x4 triple, commits per tile)
   * - 6
     - A toggle handshake reads a ring reset as a write; blocks accepted after a core reset are coded with defaults.
     - Serious
     - Pending level cleared by the acknowledge or by a ring reset, ring reset state synchronized into the core, ready outputs low until the first copy.
     - ``reset_ring``, ``reset_core``
   * - 7
     - On a tile's top row AV1 fills V's above row from the left neighbour, and at the left edge H takes the above row.
     - Serious
     - V's select takes the left neighbour's sample on the turnaround loop, H's select the above row.
     - ``mixed`` (tile top row and left edge), model tests of the edge rules
   * - 8
     - One x5793 pass each way leaves the residual 37 off for a dequantized value of 1000; two chained passes in one stage miss the period.
     - Serious
     - Forward passes in L1 and L2, inverse row pass folded into the dequantizer constant, inverse column pass alone in L6.
     - ``identity``, model test of the value 1000, placed SS setup on the lane stages
   * - 9
     - The turnaround count left out the broadcast register, and 4x4 coding fell to 1,846 to 1,920 samples per 1000 cycles.
     - Serious
     - Broadcast stage counted, lambda x rate overlapped with L8 and L9, no wire stage on the loop, three blocks of edge samples per lane.
     - ``turnaround`` own check, ``workload`` (``samples_per_kcycle``)
   * - 10
     - SRAM paths had no budget: typical views only, 218 ps clock to output, 50 ps setup and hold.
     - Minor
     - Read data registered before logic, 10% derate on the macros, room for hold buffers at every SRAM input.
     - ``signoff run --only sdc``, placed SS setup on macro endpoints
   * - 11
     - An ungated fakeram clock draws about 3 mW per macro before the specification's macro power is added.
     - Minor
     - Each SRAM clock gated by access in its wrapper; the drop is reported as an upper estimate.
     - IR report of run 8's whole sign-off run: 26.0 mW of SRAM power, 19.8 mW of it the specification's, and 0.76% and 0.83% drop (``runs/run8_full.rst``)
   * - 12
     - Counting cells before the hold buffers pushed the sizing toward more lanes.
     - Minor
     - The count is taken at the end of placement, and the window budget caps ``LANES`` at 4.
     - Cell count in the run records
   * - R1
     - A commit made while the acknowledge is still crossing is lost, and a 16-bit lambda written as two bytes can be copied half updated at a tile start.
     - Serious
     - Writes go to a staging copy. A ``COMMIT`` write copies it into a holding bank that stays frozen until the handshake completes, and a commit made meanwhile waits and transfers afterwards.
     - ``idle`` (commit while pending sets the waiting bit), ``tiles``
   * - R2
     - After a core reset alone nothing is pending, the copy waits for a tile start, and the tile start waits for a candidate beat that is refused: the block hangs.
     - Serious
     - After every core reset the core requests one copy of the holding bank by itself and raises its ready outputs when it lands.
     - ``reset_core`` (no new commit after the reset)
   * - R3
     - With only lanes 2 and 3 enabled and both vectors invalid, a lane with a forced maximum cost wins and copies from unrelated window words.
     - Serious
     - Lane 0 is always enabled, and disabled or invalid lanes leave the comparison by a valid bit, not by cost.
     - ``tiles`` (a tile with ``LANE_EN`` 0b1100 and every vector invalid), model test
   * - R4
     - The position of the reference area relative to the cell was open, so the fetch unit and the block could disagree and a cell row change could stall on the circular store.
     - Serious
     - The area is the 32 rows above the cell row and columns ``8c-24`` to ``8c+39``, cut at the tile's edges. The fetch order runs by cell row and the slots run on across a row change, so a row change costs no cycles when the round trip from a cell's last ``rec_`` beat to the fetch of its column for the next cell row fits in (``TILE_CELLS`` - 6) cell times. Tiles 4 and 5 cells wide never meet this.
     - ``window``, ``workload`` (row changes at full rate), model test of the area edges

Unit clock gates
----------------

A gate at the root of each lane and large unit changed the architecture after RTL freeze, so the change was reviewed in the same way, against the requirements and the specification alone. The cases G1 to G6 came out of it. The unit gates were withdrawn after run 18's tree stage (specification, section "Clock gating"), so G1, G2, G3 and G5 no longer arise, and each row keeps the case and the test that would cover it. G4 and G6 hold for the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The specification gave the decision output to the decision unit. With ``ibc_dec_ready`` low over the last block before a pause, D0 and D1 empty and the decision gate closes while a decision still waits, which is then never sent or sent at every edge.
     - Serious
     - None needed in the RTL: decisions wait in the reconstruction lane's decision queue, and that lane's idle term includes the queue's head valid, so its gate stays open until the last decision has been taken. The specification now says where the queue is and that it counts as work.
     - ``backpressure`` (random ready on ``ibc_dec_``); a run that releases ``ibc_dec_ready`` only after every gate has closed is not yet in the bench
   * - G2
     - A one-cycle release of replay slots, set at the edge where the reconstruction lane goes idle, would stay high while its gate is closed and be counted at every edge.
     - Minor
     - None needed: the release is a count of slots read (``rp_done``), which the sequencer compares, so a held value counts once. The specification states the rule: every valid that a gated unit drives out is a term of its own gate, and releases are counts.
     - ``wake`` (isolated blocks after long idle stretches), ``workload``
   * - G3
     - Status counters kept in a gated unit could miss their last update across the ring crossing while the unit is stopped.
     - Minor
     - None needed: both counters and their crossing sit in the register unit, which has no unit gate. The decision's count input is its D1 valid, which is a term of its own gate and so is low whenever that gate is closed.
     - ``reset_ring``, ``ties`` (counter reads over the ring)
   * - G4
     - Whether an invalid vector of a disabled lane is counted depends on which unit checks it.
     - Minor
     - The check sits in the sequencer, which has no unit gate, and counts every invalid vector whether or not its lane is enabled. The specification now says so.
     - ``tiles`` (a tile with lanes 2 and 3 disabled and invalid vectors)
   * - G5
     - A gate enable that compares a copy with its shadow is unknown after reset if either side has no reset, which would make the output valids unknown.
     - Minor
     - The core reset sets the shadows and every unit copy to the register reset values, and each unit gate runs through the reset and the cycle after.
     - ``x_after_reset`` own check (Icarus, four-state)
   * - G6
     - Outside the change: the specification gave cost-table entries as 12 bits while the floorplan places 1,024 registers, 8 per entry. Every entry lies in 0 to 240.
     - Minor
     - The specification now gives 8-bit entries in the range 0 to 240.
     - ``identity``, ``tiles`` (model-compared rate), model tests of the converter
