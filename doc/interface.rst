Denim-SCI interface
===================

Denim-SCI codes 4x4 and 8x8 blocks of three 8-bit planes and returns, for every block, the winning candidate, its reconstruction and its quantized levels. This page gives everything that is visible at the ports and in the registers. The arithmetic behind the results is in the specification (plan), section "Arithmetic".

Transfers
---------

Every interface is valid/ready. A beat transfers on a rising edge of its clock where both valid and ready are high. Once a sender raises valid it holds valid and data until the beat transfers. Ready may fall and rise at any time. A reset takes effect at the first rising edge of its domain's clock after ``rst_n`` or ``ring_rst_n`` falls. A beat can still transfer on that edge. An input beat taken there is discarded with the domain's state, and an output beat sent there is a valid beat from before the reset. From the next edge on, the domain's ports take no beat and carry no valid beat until the reset is released.

Ports
-----

Core-clock ports are timed on ``clk`` and ring ports on ``ring_clk``.

========================  ======  =====  =====  =====================================================
Port                      Dir     Width  Edge   Use
========================  ======  =====  =====  =====================================================
``clk``                   in      1      south  core clock, 1.125 GHz
``rst_n``                 in      1      south  core reset, active low, synchronized inside
``ring_clk``              in      1      south  register ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``            in      1      south  ring reset, active low, synchronized inside
``scan_en``               in      1      south  scan shift enable (0 in functional mode)
``scan_in[15:0]``         in      16     south  scan chain inputs
``scan_out[15:0]``        out     16     south  scan chain outputs
``ibc_cand_valid/ready``  in/out  1      west   candidate beat handshake
``ibc_cand_data[63:0]``   in      64     west   one candidate beat per block
``ibc_dec_valid/ready``   out/in  1      west   decision handshake
``ibc_dec_data[15:0]``    out     16     west   one decision per block
``src_valid/ready``       in/out  1      west   source handshake
``src_data[63:0]``        in      64     west   eight source samples
``ref_valid/ready``       in/out  1      north  reference fetch handshake
``ref_data[255:0]``       in      256    north  one 8x4 reference tile
``ref_addr[7:0]``         in      8      north  window word index of the tile
``rec_valid/ready``       out/in  1      north  reconstruction handshake
``rec_data[63:0]``        out     64     north  eight reconstructed samples
``lvl_valid/ready``       out/in  1      east   level handshake
``lvl_data[63:0]``        out     64     east   four coded levels and their tags
``cdf_valid/ready``       in/out  1      east   CDF write handshake
``cdf_data[63:0]``        in      64     east   four 15-bit CDF values
``cdf_addr[7:0]``         in      8      east   CDF word index
``cdf_last``              in      1      east   last beat of a CDF bank
``ring_in_valid/ready``   in/out  1      south  ring input handshake (``ring_clk``)
``ring_in_data[7:0]``     in      8      south  ring input byte
``ring_out_valid/ready``  out/in  1      south  ring output handshake (``ring_clk``)
``ring_out_data[7:0]``    out     8      south  ring output byte
========================  ======  =====  =====  =====================================================

Coding order
------------

A tile is coded in 8x8 cells in raster order. The tile is ``TILE_CELLS`` cells wide and holds whole cell rows, and cell ``n`` of the tile (counting from 0 at the tile start) stands in cell row ``n / TILE_CELLS`` and cell column ``n % TILE_CELLS``. A cell is either one 8x8 block for each plane or split into four 4x4 blocks for each plane, taken in Z order (upper left, upper right, lower left, lower right). Planes are interleaved at each block, so a split cell is coded as Y0 U0 V0 Y1 U1 V1 Y2 U2 V2 Y3 U3 V3 and an unsplit cell as Y U V. Every stream below follows this order. An input stream may run ahead of the decisions up to the end of the tile after the one being decided, and the CDF stream as far as ``cdf_ready`` lets it. Sample positions are given within the tile and within the plane, with (0, 0) at the tile's upper left corner.

Candidate beats
---------------

One beat on ``ibc_cand_data`` describes one block, in coding order.

=========  =========  ==========================================================================
Bits       Field      Meaning
=========  =========  ==========================================================================
[0]        tile       1 on the first block of a tile
[1]        split      1 where the cell is coded as 4x4 blocks
[3:2]      plane      0 Y, 1 U, 2 V
[7:4]      --         0
[15:8]     bv0_dx     block vector 0, columns, two's complement
[23:16]    bv0_dy     block vector 0, rows, two's complement
[31:24]    bv1_dx     block vector 1, columns
[39:32]    bv1_dy     block vector 1, rows
[51:40]    bv0_rate   signalling rate of vector 0, in 1/16 bit
[63:52]    bv1_rate   signalling rate of vector 1, in 1/16 bit
=========  =========  ==========================================================================

The block keeps its own count of plane and block within the cell. It reads ``tile`` and ``split`` from the first beat of each cell (plane Y, block 0) and ignores them, and ``plane``, in the other beats of the cell. The first cell after a core reset is always taken as a tile start.

Source beats
------------

Source samples come in coding order on ``src_data``, eight samples a beat. A 4x4 block takes two beats and an 8x8 block eight. Sample ``j`` of a row lies at bits ``[8j+7:8j]`` of the row's field.

=========  ============================  ============================
Bits       4x4 block, beat k (0, 1)      8x8 block, beat k (0..7)
=========  ============================  ============================
[31:0]     row 2k, samples 0..3          row k, samples 0..3
[63:32]    row 2k+1, samples 0..3        row k, samples 4..7
=========  ============================  ============================

Reconstruction beats on ``rec_data`` use the same layout.

Reference area and fetch
------------------------

Block copy reads from a 64 x 32 reference area of each plane that the fetch unit writes over ``ref_``. For the cell in cell row ``R`` and cell column ``c`` the area covers rows ``8R-32`` to ``8R-1`` and columns ``8c-24`` to ``8c+39``, cut at the tile's left and right edges. Rows above the tile are fetched like the others, and their content is never used.

A reference beat carries an 8 x 4 tile of one plane. Sample (row ``r``, column ``j``) of the tile lies at bits ``[8(8r+j)+7:8(8r+j)]``. The fetch unit sends, for each cell row ``R`` of the tile in turn, each tile column ``t`` from 0 to ``TILE_CELLS-1``, and for each column the planes Y, U, V, each as tile rows ``k`` from 0 to 7. Tile row ``k`` of cell row ``R`` holds the area rows ``8R-32+4k`` to ``8R-29+4k`` and columns ``8t`` to ``8t+7``. Each cell row takes ``24 * TILE_CELLS`` beats. The address is

    ``ref_addr = 80 * plane + 10 * k + ((R * TILE_CELLS + t) mod 10)``

which is also the word written in each of the four window banks. The last term is the window slot of the column. It counts the columns fetched since the tile start, modulo 10, and does not return to 0 at a new cell row, so the first columns of a cell row take the slots after those of the previous row's last columns. For example, in a tile 16 cells wide, column 0 of cell row 1 goes to slot 6.

The block holds ``ref_ready`` low while the slot of the next column still holds a column that a block in flight may read, and it starts no block before all columns of its cell's area are written. A fetch write and a block-copy read therefore never meet on one patch. The fetch for a tile starts again at cell row 0, slot 0, after each tile start and after each core reset. A fetch may run on into the next tile. The block takes that tile's first columns only where their slots are free of the current tile's last area (at most six columns, and two more beats that wait at the port), and holds ``ref_ready`` low for the rest until that tile has started.

A block vector (``dx``, ``dy``) of a block at (``x``, ``y``) and size ``s`` is valid when the reference block, rows ``y+dy`` to ``y+dy+s-1`` and columns ``x+dx`` to ``x+dx+s-1``, lies wholly inside its cell's area and inside the tile. An invalid vector takes its lane out of the decision, and the block counts it in ``INVALID_COUNT``, whether or not its lane is enabled.

Decision beats
--------------

One beat on ``ibc_dec_data`` reports each block's decision, in coding order.

=========  ==========  ==============================================================
Bits       Field       Meaning
=========  ==========  ==============================================================
[1:0]      lane        winning lane: 0 horizontal, 1 vertical, 2 vector 0, 3 vector 1
[2]        bv0_ok      vector 0 was valid and lane 2 enabled
[3]        bv1_ok      vector 1 was valid and lane 3 enabled
[5:4]      plane       plane of the block
[6]        split       1 for a 4x4 block
[7]        tile        1 on the first block of a tile
[15:8]     count       block number within the tile, modulo 256, counted from 0 at its first block over all planes in coding order
=========  ==========  ==============================================================

Level beats
-----------

The coded levels of the winner come on ``lvl_data`` in raster order within the block, four levels a beat: four beats for a 4x4 block and sixteen for an 8x8 block (beat ``k`` holds row ``k/2``, samples ``4(k%2)`` to ``4(k%2)+3``; a 4x4 block has one beat a row). Levels are two's complement.

=========  ==========  ==============================================================
Bits       Field       Meaning
=========  ==========  ==============================================================
[11:0]     level0      first level of the beat
[23:12]    level1      second level
[35:24]    level2      third level
[47:36]    level3      fourth level
[49:48]    lane        winning lane
[50]       first       first beat of the block
[51]       last        last beat of the block
[53:52]    plane       plane of the block
[63:54]    --          0
=========  ==========  ==============================================================

A horizontal or vertical winner sends its levels after block DPCM, an intra-block-copy winner sends them as quantized.

CDF writes
----------

The entropy coder writes CDF banks over ``cdf_``. Each beat writes word ``cdf_addr`` of the current write bank with four 15-bit values, value ``4*cdf_addr + i`` at bits ``[16i+14:16i]`` (bit ``16i+15`` is ignored). Words 0 to 31 hold the 128 inverse cumulative values that the converter reads (AV1 stores 32768 minus the cumulative count). The beat with ``cdf_last`` set completes the bank, and later writes go to the other bank.

Each tile start consumes one complete bank: the block converts it into the cost table and then frees it. A tile start that finds no complete bank waits for one. ``cdf_ready`` falls within two beats once the current write bank is complete and not yet consumed. Beats taken meanwhile wait at the port until that bank is freed, so a CDF write never reaches the bank being converted.

Register ring
-------------

The ring carries packets of three bytes, a header, an address and a data byte. The node passes every byte on in order, so each packet leaves ``ring_out_`` as it entered, except where the node answers it.

=========  ==========  ==============================================================
Header     Field       Meaning
=========  ==========  ==============================================================
[7]        read        1 for a read, 0 for a write
[6]        done        1 once a node has answered the packet
[5:0]      hops        nodes still to pass before the target
=========  ==========  ==============================================================

A packet with ``done`` at 0 and ``hops`` at 0 is for this node. The node performs the write, or replaces the data byte with the register's value for a read, and sends the packet on with ``done`` set. A packet with ``done`` at 0 and ``hops`` above 0 leaves with ``hops`` one less. A packet with ``done`` set passes unchanged. ``ring_in_ready`` is low while the ring domain is in reset, and the byte count restarts at a header after a ring reset.

Registers
---------

======  ====================  ======  ========  =========================================================
Addr    Name                  Access  Reset     Meaning
======  ====================  ======  ========  =========================================================
0x00    ``LAMBDA_LO``         rw      0x00      lambda bits 7..0
0x01    ``LAMBDA_HI``         rw      0x01      lambda bits 15..8
0x02    ``QSTEP_LO``          rw      0x40      quantizer step bits 7..0
0x03    ``QSTEP_HI``          rw      0x00      quantizer step bits 10..8 (bits 2..0)
0x04    ``QRECIP_LO``         rw      0x00      quantizer reciprocal bits 7..0
0x05    ``QRECIP_HI``         rw      0x04      quantizer reciprocal bits 15..8
0x06    ``LANE_EN``           rw      0x0F      lane enables, bits 3..0 (bit 0 reads 1)
0x07    ``TILE_CELLS_LO``     rw      0x10      tile width in cells, bits 7..0
0x08    ``TILE_CELLS_HI``     rw      0x00      tile width in cells, bit 8 (bit 0)
0x09    ``COMMIT``            rw      0x00      write: commit; read: bit 0 open, bit 1 waiting
0x0A    ``INVALID_COUNT``     r       0x00      invalid block vectors, modulo 256
0x0B    ``BLOCK_COUNT``       r       0x00      decided blocks, modulo 256
0x0F    ``ID``                r       0x5C      block identifier
======  ====================  ======  ========  =========================================================

Other addresses read 0 and ignore writes. Unused bits read 0. The reset values of ``INVALID_COUNT`` and ``BLOCK_COUNT`` are those of a core reset, and the others those of a ring reset.

The registers at 0x00 to 0x08 are a staging copy that you may write at any time. A write of any value to ``COMMIT`` copies all of them into a holding bank and raises the pending level. The core reads only the holding bank. It copies the bank into its own shadows at the next tile start, after every block in flight has left the reconstruction lane, and acknowledges, and the acknowledge clears the pending level. The holding bank does not change from the commit until that handshake has completed. A commit made in that time waits and is transferred, from the staging registers as they are then, once the handshake has completed. A commit is open from the write until the core has taken it, and a tile start goes on without a copy only when no commit is open. One that finds a commit open but not yet pending waits for its pending level and takes it, which costs the ring handshake round trip (a few ring cycles). A commit therefore applies to exactly one tile start, and every block is coded under one configuration.

``COMMIT`` bit 0 reads 1 while a commit is open, and bit 1 reads 1 while a commit waits behind an earlier commit that the core has not yet taken. The core's own copy after a core reset does not show in ``COMMIT``. Commits that wait together merge into one, which takes the staging registers as they are when it is transferred.

A commit applies to the next tile when that tile's first candidate beat transfers on ``ibc_cand_`` at least 40 ns after the commit's data byte transfers on ``ring_in_``, and no earlier commit is still open.

The legal settings are ``QSTEP`` from 4 to 1828 with ``QRECIP * QSTEP`` at most ``65536 + QSTEP`` (round(65536 / ``QSTEP``) meets it), and ``TILE_CELLS`` from 4 to 480. Lane 0 is always enabled, whatever ``LANE_EN`` bit 0 holds.

``INVALID_COUNT`` and ``BLOCK_COUNT`` are counted in the core and cross into the ring domain. A read includes every block decided, and every invalid vector counted, before the read's header transferred on ``ring_in_``.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is synchronized to its own clock, which must run while the reset is applied.

A core reset alone empties the block pipeline, the window's and CDF banks' valid state, the source and candidate buffers, and the cost table. Every core ready output (``ibc_cand_ready``, ``src_ready``, ``ref_ready``, ``cdf_ready``) stays low after release until the core has taken one configuration copy, which it requests from the ring domain by itself, whatever the pending level and without a tile start. The first cell after release is a tile start, the fetch restarts at cell row 0, and the entropy coder writes a CDF bank afresh.

The core's own copy takes a commit that is pending at the time and clears it, so ``COMMIT`` reads 0 afterwards. A commit that waits behind that copy, made during the reset or just after it, is transferred once the copy's handshake has completed, and the first tile start after the release waits for it and takes it. A commit made while the ring domain runs therefore applies to the next tile under the 40 ns rule, whether or not the core is in reset.

A core reset restarts ``INVALID_COUNT`` and ``BLOCK_COUNT`` at 0, and a ring reset leaves them. The core reset clears their crossing in one step rather than one bit at a time, and the ring domain sees the clear up to two ring cycles later, so a read during a core reset, or within two ring cycles of its start, may return any value.

A ring reset alone returns the staging and holding registers to their reset values and clears every open commit without making one, so ``COMMIT`` reads 0. The core keeps coding with its shadows and takes no copy while the ring domain is in reset. A commit lost in this way must be made again.

Where requests meet
-------------------

=================================================  ==========================================================================
Case                                               Outcome
=================================================  ==========================================================================
Fetch write and block-copy read on one patch       Never meet: the slot is written only once no block in flight uses it
Block vector outside its cell's area               Lane left out of the decision, ``INVALID_COUNT`` counts it
Block whose area is not yet written                Held in the sequencer until every column of the area is written
CDF write to the bank being converted              Not possible: the beat waits at the port until the bank is freed
Tile start before a CDF bank is complete           The tile start waits for ``cdf_last``
Ring write while blocks flow                       Staged at once, used from the tile start after the next ``COMMIT``
Commit while an earlier commit is pending          Held as waiting, transferred after the acknowledge
Commit during a core reset                         Taken by the core's own copy, or by the first tile start after it
Lane enable changed in mid-tile                    Takes effect at the tile start that takes the commit
Every enabled candidate invalid                    Lane 0 wins, since it is always enabled and always valid
Equal block costs                                  The lower lane wins
Core reset during a ring transfer                  The ring packet completes, the core reloads the holding bank
Ring reset during coding                           Coding goes on with the shadows; no copy while the ring is in reset
=================================================  ==========================================================================

Throughput
----------

With every ready high and every input offered as soon as the previous beat is accepted, the block emits two reconstructed samples a cycle within a tile, 2.25 Gsample/s at 1.125 GHz, in 4x4 and 8x8 cells alike. The fetch has to keep at most two tile columns ahead of the cell's area for this. Each tile start costs about 250 cycles, in which the pipeline drains, the cost table is converted and the new tile's first area is fetched, so a tile of ``N`` cells takes about ``96 N + 250`` cycles. A tile start that finds a commit open adds up to the ring handshake round trip.

The first area of cell row ``R`` holds the reconstruction of cells (``R-1``, 0) to (``R-1``, 4), or to the row's last cell in a narrower tile. A cell row change therefore costs no cycles when the round trip from a cell's last ``rec_`` beat to the fetch of its column for the next cell row fits in (``TILE_CELLS`` - 6) cell times of 96 cycles. Otherwise the change costs about the difference, and the rate falls below two samples a cycle. In tiles 4 and 5 cells wide the first area needs the previous row's last cell, so every row change costs about the round trip plus one cell time. For example, with a fetch that sends a column once the cell above it has left ``rec_`` and a memory round trip of 100 ns, a tile 4 cells wide gives 1,320 samples per 1,000 cycles and one 8 cells wide 2,000. With 300 ns, 8 cells wide gives 1,700 and 10 cells wide 2,000.
