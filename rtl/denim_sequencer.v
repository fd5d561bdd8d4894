// Block sequencer

module denim_sequencer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        cand_valid,
  output wire        cand_ready,
  input  wire [63:0] cand_data,
  input  wire        src_valid,
  output wire        src_ready,
  input  wire [63:0] src_data,

  input  wire [8:0]  cfg_tile_cells,
  input  wire [3:0]  cfg_lane_en,

  output reg         copy_req,
  input  wire        copy_done,
  output reg         conv_start,
  input  wire        conv_done,
  output reg         tile_start,
  input  wire        recon_idle,

  input  wire [7:0]  rp_done,
  input  wire [6:0]  rp_addr,
  output reg  [15:0] rp_src,

  output wire        desc_valid,
  input  wire        desc_ready,
  output wire [85:0] desc_data,
  input  wire        win_ready,
  input  wire        edge_ready,

  output reg         is_valid,
  output reg         is_first,
  output reg         is_size8,
  output reg  [1:0]  is_plane,
  output reg  [1:0]  is_blk,
  output reg  [2:0]  is_row,
  output reg  [2:0]  is_col,
  output reg         is_left,
  output reg         is_above,

  output reg         bc_valid,
  output reg         bc_first,
  output reg         bc_last,
  output reg         bc_size8,
  output reg  [1:0]  bc_plane,
  output reg  [1:0]  bc_blk,
  output reg  [2:0]  bc_row,
  output reg  [2:0]  bc_col,
  output reg  [15:0] bc_src,
  output reg  [3:0]  bc_lane_ok,
  output reg  [11:0] bc_rate0,
  output reg  [11:0] bc_rate1,
  output reg         bc_tile,
  output reg  [7:0]  bc_count,

  output reg  [1:0]  stat_invalid_inc,

  output reg         next_block_valid,
  output reg         next_block_size8,
  output reg  [1:0]  next_block_plane,
  output reg  [1:0]  next_block_blk,
  output reg         next_block_left,
  output reg         next_block_above
);

  // Check a vector against the cell's area and the tile
  function vector_ok;
    input [7:0] dx;
    input [7:0] dy;
    input       x_half;
    input       y_half;
    input       size8;
    input [2:0] rows_above;
    input [1:0] cols_left;
    input [2:0] cols_right;
    reg   [10:0] ry;
    reg   [10:0] rx;
    reg   [10:0] top;
    reg   [10:0] bottom;
    reg   [10:0] left;
    reg   [10:0] right;
    begin
      ry     = {{3{dy[7]}}, dy} + {8'd0, y_half, 2'b00};
      rx     = {{3{dx[7]}}, dx} + {8'd0, x_half, 2'b00};
      top    = ry + {5'd0, rows_above, 3'b000};
      bottom = ry + (size8 ? 11'd7 : 11'd3);
      left   = rx + {6'd0, cols_left, 3'b000};
      right  = rx + (size8 ? 11'd7 : 11'd3) - {5'd0, cols_right, 3'b000} - 11'd8;
      vector_ok = !top[10] & bottom[10] & !left[10] & right[10];
    end
  endfunction

  integer i;

  // Local reset
  // The core reset reaches every unit from one synchronizer, so the sequencer
  // registers its own copy and leaves reset one cycle later.
  reg reset_n;

  (* keep *)
  always @(posedge clk)
    reset_n <= rst_n;

  // Candidate FIFO
  reg  [57:0] cand_mem [0:3];
  reg  [1:0]  cand_wr;
  reg  [1:0]  cand_rd;
  reg  [2:0]  cand_count;
  wire        cand_push = cand_valid & cand_ready;
  wire        cand_pop;
  wire [57:0] cand_beat = {cand_data[63:8], cand_data[1:0]};

  assign cand_ready = (cand_count != 3'd4);

  always @(posedge clk)
    if (cand_push)
      cand_mem[cand_wr] <= cand_beat;

  // Keep the head beat in a register
  // Its flags decide the next take and its vectors the validity, and a read
  // through the FIFO pointer was too slow for either. The head with and
  // without a pop is read from registers, and the late pop only selects.
  reg  [57:0] cand_head;
  wire [1:0]  head_flags  = cand_head[1:0];
  wire [1:0]  cand_rd_on  = cand_rd + 2'd1;
  wire [57:0] head_stay   = (cand_push & (cand_wr == cand_rd)) ? cand_beat : cand_mem[cand_rd];
  wire [57:0] head_popped = (cand_push & (cand_wr == cand_rd_on)) ? cand_beat : cand_mem[cand_rd_on];

  always @(posedge clk)
    if (cand_push | cand_pop)
      cand_head <= cand_pop ? head_popped : head_stay;

  always @(posedge clk)
    if (!reset_n) begin
      cand_wr    <= 2'd0;
      cand_rd    <= 2'd0;
      cand_count <= 3'd0;
    end else begin
      if (cand_push)
        cand_wr <= cand_wr + 2'd1;
      if (cand_pop)
        cand_rd <= cand_rd + 2'd1;
      cand_count <= cand_count + {2'd0, cand_push} - {2'd0, cand_pop};
    end

  // Source FIFO, pointers kept one-hot
  reg  [15:0] src_wr;
  reg  [15:0] src_rd;
  reg  [4:0]  src_count;
  wire        src_push = src_valid & src_ready;
  wire        src_pop;
  wire [1023:0] src_flat;

  assign src_ready = (src_count != 5'd16);

  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_src
      reg [63:0] beat;

      assign src_flat[64*entry +: 64] = beat;

      always @(posedge clk)
        if (src_push & src_wr[entry])
          beat <= src_data;
    end
  endgenerate

  always @(posedge clk)
    if (!reset_n) begin
      src_wr    <= 16'd1;
      src_rd    <= 16'd1;
      src_count <= 5'd0;
    end else begin
      if (src_push)
        src_wr <= {src_wr[14:0], src_wr[15]};
      if (src_pop)
        src_rd <= {src_rd[14:0], src_rd[15]};
      src_count <= src_count + {4'd0, src_push} - {4'd0, src_pop};
    end

  // Coding position of the next beat to decode
  reg  [1:0]  pos_plane;
  reg  [1:0]  pos_blk;
  reg         pos_split;
  reg  [15:0] pos_cell;
  reg  [8:0]  pos_col;
  reg  [8:0]  pos_rest;
  reg  [2:0]  pos_rows;
  reg  [15:0] pos_lo;
  reg  [15:0] pos_hi;
  reg  [3:0]  pos_slot;
  reg  [3:0]  pos_lo_slot;
  reg  [8:0]  tile_last;
  reg  [2:0]  tile_reach;
  reg  [7:0]  pos_count;
  reg         pos_tile;

  // Tile start sequence
  localparam S_RUN   = 2'd0;
  localparam S_DRAIN = 2'd1;
  localparam S_COPY  = 2'd2;
  localparam S_CONV  = 2'd3;

  reg  [1:0]  state;
  reg         fresh;
  reg         armed;

  wire        cell_first = (pos_plane == 2'd0) && (pos_blk == 2'd0);
  wire        head_valid = (cand_count != 3'd0);
  wire        tile_hit   = head_valid & cell_first & (head_flags[0] | fresh) & !armed;

  // Decode register and issue queue
  reg         dec_valid;
  wire        dec_move;
  wire        dec_take;
  reg  [1:0]  issue_count;
  wire        issue_space = (issue_count != 2'd2);

  assign dec_move   = dec_valid & desc_ready & issue_space;
  assign dec_take   = (state == S_RUN) & head_valid & !tile_hit & (!dec_valid | dec_move);
  assign cand_pop   = dec_take;
  assign desc_valid = dec_valid & issue_space;

  // Decode the head beat
  wire        split_now = cell_first ? head_flags[1] : pos_split;
  wire        x_half    = split_now & pos_blk[0];
  wire        y_half    = split_now & pos_blk[1];
  wire [1:0]  cols_left = (pos_col > 9'd3) ? 2'd3 : pos_col[1:0];
  wire [2:0]  cols_right = (pos_rest > 9'd4) ? 3'd4 : pos_rest[2:0];
  wire [7:0]  dx0 = cand_head[9:2];
  wire [7:0]  dy0 = cand_head[17:10];
  wire [7:0]  dx1 = cand_head[25:18];
  wire [7:0]  dy1 = cand_head[33:26];
  wire        valid0 = vector_ok(dx0, dy0, x_half, y_half, !split_now, pos_rows, cols_left, cols_right);
  wire        valid1 = vector_ok(dx1, dy1, x_half, y_half, !split_now, pos_rows, cols_left, cols_right);

  reg  [85:0] dec_desc;
  reg  [1:0]  dec_plane;
  reg         dec_size8;
  reg  [1:0]  dec_blk;
  reg         dec_left;
  reg         dec_above;
  reg  [3:0]  dec_lane_ok;
  reg  [11:0] dec_rate0;
  reg  [11:0] dec_rate1;
  reg         dec_tile;
  reg  [7:0]  dec_count;
  reg  [1:0]  dec_invalid;

  assign desc_data = dec_desc;

  always @(posedge clk)
    if (dec_take) begin
      dec_desc[1:0]   <= pos_plane;
      dec_desc[2]     <= !split_now;
      dec_desc[14:3]  <= {pos_col, x_half, 2'b00};
      dec_desc[15]    <= y_half;
      dec_desc[47:16] <= cand_head[33:2];
      dec_desc[48]    <= cfg_lane_en[2] & valid0;
      dec_desc[49]    <= cfg_lane_en[3] & valid1;
      dec_desc[65:50] <= pos_lo;
      dec_desc[81:66] <= pos_hi;
      dec_desc[85:82] <= pos_lo_slot;
      dec_plane   <= pos_plane;
      dec_size8   <= !split_now;
      dec_blk     <= split_now ? pos_blk : 2'd0;
      dec_left    <= (pos_col != 9'd0) | x_half;
      dec_above   <= (pos_rows != 3'd0) | y_half;
      dec_lane_ok <= {cfg_lane_en[3] & valid1, cfg_lane_en[2] & valid0, cfg_lane_en[1], 1'b1};
      dec_rate0   <= cand_head[45:34];
      dec_rate1   <= cand_head[57:46];
      dec_tile    <= pos_tile;
      dec_count   <= pos_count;
      dec_invalid <= {!valid0 & !valid1, valid0 ^ valid1};
    end

  always @(posedge clk)
    if (!reset_n)
      dec_valid <= 1'b0;
    else if (dec_take)
      dec_valid <= 1'b1;
    else if (dec_move)
      dec_valid <= 1'b0;

  // Advance the coding position
  // Window slots are counted apart from pos_lo, because 10 does not divide its modulus.
  wire [3:0]  slot_next    = (pos_slot == 4'd9) ? 4'd0 : pos_slot + 4'd1;
  wire [3:0]  lo_slot_next = (pos_lo_slot == 4'd9) ? 4'd0 : pos_lo_slot + 4'd1;

  always @(posedge clk)
    if (!reset_n) begin
      pos_plane  <= 2'd0;
      pos_blk    <= 2'd0;
      pos_split  <= 1'b0;
      pos_cell   <= 16'd0;
      pos_col    <= 9'd0;
      pos_rest   <= 9'd0;
      pos_rows   <= 3'd0;
      pos_lo     <= 16'd0;
      pos_hi     <= 16'd0;
      pos_slot   <= 4'd0;
      pos_lo_slot <= 4'd0;
      tile_last  <= 9'd0;
      tile_reach <= 3'd0;
      pos_count  <= 8'd0;
      pos_tile   <= 1'b0;
    end else if (state == S_CONV && conv_done) begin
      pos_cell   <= 16'd0;
      pos_col    <= 9'd0;
      pos_rest   <= cfg_tile_cells - 9'd1;
      pos_rows   <= 3'd0;
      pos_lo     <= 16'd0;
      pos_hi     <= (cfg_tile_cells > 9'd5) ? 16'd4 : {7'd0, cfg_tile_cells - 9'd1};
      pos_slot   <= 4'd0;
      pos_lo_slot <= 4'd0;
      tile_last  <= cfg_tile_cells - 9'd1;
      tile_reach <= (cfg_tile_cells > 9'd5) ? 3'd5 : cfg_tile_cells[2:0];
      pos_count  <= 8'd0;
      pos_tile   <= 1'b1;
    end else if (dec_take) begin
      pos_count <= pos_count + 8'd1;
      pos_tile  <= 1'b0;
      if (cell_first)
        pos_split <= head_flags[1];
      if (pos_plane != 2'd2) begin
        pos_plane <= pos_plane + 2'd1;
      end else begin
        pos_plane <= 2'd0;
        if (split_now && pos_blk != 2'd3) begin
          pos_blk <= pos_blk + 2'd1;
        end else begin
          pos_blk  <= 2'd0;
          pos_cell <= pos_cell + 16'd1;
          pos_slot <= slot_next;
          if (pos_rest == 9'd0) begin
            pos_col  <= 9'd0;
            pos_rest <= tile_last;
            pos_lo   <= pos_cell + 16'd1;
            pos_lo_slot <= slot_next;
            pos_hi   <= pos_cell + {13'd0, tile_reach};
            if (pos_rows != 3'd4)
              pos_rows <= pos_rows + 3'd1;
          end else begin
            pos_col  <= pos_col + 9'd1;
            pos_rest <= pos_rest - 9'd1;
            if (pos_col > 9'd2) begin
              pos_lo      <= pos_lo + 16'd1;
              pos_lo_slot <= lo_slot_next;
            end
            if (pos_rest > 9'd4)
              pos_hi <= pos_hi + 16'd1;
          end
        end
      end
    end

  // Issue queue, two decoded blocks ahead of issue
  reg  [1:0]  issue_plane   [0:1];
  reg         issue_size8   [0:1];
  reg  [1:0]  issue_blk     [0:1];
  reg         issue_left    [0:1];
  reg         issue_above   [0:1];
  reg  [3:0]  issue_lane_ok [0:1];
  reg  [11:0] issue_rate0   [0:1];
  reg  [11:0] issue_rate1   [0:1];
  reg         issue_tile    [0:1];
  reg  [7:0]  issue_number [0:1];
  reg  [1:0]  issue_invalid [0:1];
  reg         issue_wr;
  reg         issue_rd;
  wire        issue;

  always @(posedge clk)
    if (dec_move) begin
      issue_plane[issue_wr]   <= dec_plane;
      issue_size8[issue_wr]   <= dec_size8;
      issue_blk[issue_wr]     <= dec_blk;
      issue_left[issue_wr]    <= dec_left;
      issue_above[issue_wr]   <= dec_above;
      issue_lane_ok[issue_wr] <= dec_lane_ok;
      issue_rate0[issue_wr]   <= dec_rate0;
      issue_rate1[issue_wr]   <= dec_rate1;
      issue_tile[issue_wr]    <= dec_tile;
      issue_number[issue_wr] <= dec_count;
      issue_invalid[issue_wr] <= dec_invalid;
    end

  always @(posedge clk)
    if (!reset_n) begin
      issue_wr    <= 1'b0;
      issue_rd    <= 1'b0;
      issue_count <= 2'd0;
    end else begin
      if (dec_move)
        issue_wr <= !issue_wr;
      if (issue)
        issue_rd <= !issue_rd;
      issue_count <= issue_count + {1'b0, dec_move} - {1'b0, issue};
    end

  // Copies of the IS valid
  // is_valid drives only the window and the edge predictor. The issue
  // decision and the broadcast stage have their own copies, which the keep
  // attribute stops synthesis from merging back into one register.
  reg         is_valid_issue;
  reg         is_valid_data;
  reg         is_last;
  reg  [1:0]  is_quarter;
  reg  [7:0]  pair_count;
  reg  [7:0]  done_count;

  // Check the issue conditions on the last pair at IS
  // A pair at IS still holds its source beat, so with a pair there the block
  // needs one beat more. Both cases are formed from registers, and the valid
  // copy only selects.
  wire        head_size8  = issue_size8[issue_rd];
  wire        src_ok_idle = head_size8 ? (src_count >= 5'd8) : (src_count >= 5'd2);
  wire        src_ok_busy = head_size8 ? (src_count >= 5'd9) : (src_count >= 5'd3);
  wire [7:0]  in_use      = pair_count + {7'd0, is_valid_data} - done_count;
  reg         credit4_ok;
  reg         credit8_ok;
  wire        credit_ok   = head_size8 ? credit8_ok : credit4_ok;
  wire        queue_ready = (issue_count != 2'd0) & win_ready & edge_ready & credit_ok;

  assign issue = is_valid_issue ? (is_last & queue_ready & src_ok_busy) : (queue_ready & src_ok_idle);

  always @(posedge clk)
    if (!reset_n)
      done_count <= 8'd0;
    else
      done_count <= rp_done;

  // Register the replay credit one pair short, since pairs in use grow by at most one a cycle
  always @(posedge clk)
    if (!reset_n) begin
      credit4_ok <= 1'b1;
      credit8_ok <= 1'b1;
    end else begin
      credit4_ok <= (in_use <= 8'd119);
      credit8_ok <= (in_use <= 8'd95);
    end

  // Register the head of the issue queue as it stands after this cycle
  // The edge predictor decodes the next block's edges from these a cycle ahead
  // of IS. The head with and without an issue is formed first, and issue only
  // selects.
  wire        from_dec_stay   = dec_move & (issue_wr == issue_rd);
  wire        from_dec_issue  = dec_move & (issue_wr != issue_rd);
  wire        next_valid_stay  = (issue_count != 2'd0) | dec_move;
  wire        next_valid_issue = (issue_count == 2'd2) | ((issue_count == 2'd1) & dec_move);
  wire [6:0]  dec_fields      = {dec_size8, dec_plane, dec_blk, dec_left, dec_above};
  wire [6:0]  queue_fields0   = {issue_size8[0], issue_plane[0], issue_blk[0], issue_left[0], issue_above[0]};
  wire [6:0]  queue_fields1   = {issue_size8[1], issue_plane[1], issue_blk[1], issue_left[1], issue_above[1]};
  wire [6:0]  fields_stay     = from_dec_stay ? dec_fields : (issue_rd ? queue_fields1 : queue_fields0);
  wire [6:0]  fields_issue    = from_dec_issue ? dec_fields : (issue_rd ? queue_fields0 : queue_fields1);
  wire [6:0]  fields_next     = issue ? fields_issue : fields_stay;

  always @(posedge clk)
    if (!reset_n)
      next_block_valid <= 1'b0;
    else
      next_block_valid <= issue ? next_valid_issue : next_valid_stay;

  always @(posedge clk)
    if (issue | dec_move) begin
      next_block_size8 <= fields_next[6];
      next_block_plane <= fields_next[5:4];
      next_block_blk   <= fields_next[3:2];
      next_block_left  <= fields_next[1];
      next_block_above <= fields_next[0];
    end

  // Step to the next pair in raster order
  wire        wrap     = is_size8 ? (is_col == 3'd6) : (is_col == 3'd2);
  wire [2:0]  next_col = wrap ? 3'd0 : is_col + 3'd2;
  wire [2:0]  next_row = wrap ? is_row + 3'd1 : is_row;
  wire        next_last = is_size8 ? (next_row == 3'd7 && next_col == 3'd6)
                                   : (next_row == 3'd3 && next_col == 3'd2);
  wire        advance  = is_valid_issue & !is_last;

  // Block fields held through the block
  reg  [3:0]  is_lane_ok;
  reg  [11:0] is_rate0;
  reg  [11:0] is_rate1;
  reg         is_tile;
  reg  [7:0]  is_count;

  (* keep *)
  always @(posedge clk)
    if (!reset_n) begin
      is_valid       <= 1'b0;
      is_valid_issue <= 1'b0;
      is_valid_data  <= 1'b0;
    end else begin
      is_valid       <= issue | advance;
      is_valid_issue <= issue | advance;
      is_valid_data  <= issue | advance;
    end

  always @(posedge clk)
    if (issue) begin
      is_size8   <= issue_size8[issue_rd];
      is_plane   <= issue_plane[issue_rd];
      is_blk     <= issue_blk[issue_rd];
      is_left    <= issue_left[issue_rd];
      is_above   <= issue_above[issue_rd];
      is_lane_ok <= issue_lane_ok[issue_rd];
      is_rate0   <= issue_rate0[issue_rd];
      is_rate1   <= issue_rate1[issue_rd];
      is_tile    <= issue_tile[issue_rd];
      is_count   <= issue_number[issue_rd];
    end

  always @(posedge clk)
    if (issue) begin
      is_first   <= 1'b1;
      is_last    <= 1'b0;
      is_row     <= 3'd0;
      is_col     <= 3'd0;
      is_quarter <= 2'd0;
    end else if (advance) begin
      is_first   <= 1'b0;
      is_last    <= next_last;
      is_row     <= next_row;
      is_col     <= next_col;
      is_quarter <= is_quarter + 2'd1;
    end

  always @(posedge clk)
    if (!reset_n)
      stat_invalid_inc <= 2'd0;
    else
      stat_invalid_inc <= issue ? issue_invalid[issue_rd] : 2'd0;

  // Pick the source pair, quarter first, then the head entry
  reg  [15:0] src_pair;

  always @* begin
    src_pair = 16'd0;
    for (i = 0; i < 16; i = i + 1)
      src_pair = src_pair | ({16{src_rd[i]}} & src_flat[64*i + 16*is_quarter +: 16]);
  end

  assign src_pop = is_valid_data & (is_quarter == 2'd3);

  // Broadcast register
  always @(posedge clk)
    if (!reset_n)
      bc_valid <= 1'b0;
    else
      bc_valid <= is_valid_data;

  always @(posedge clk)
    if (is_valid_data) begin
      bc_first <= is_first;
      bc_last  <= is_last;
      bc_row   <= is_row;
      bc_col   <= is_col;
      bc_src   <= src_pair;
    end

  always @(posedge clk)
    if (is_valid_data & is_first) begin
      bc_size8   <= is_size8;
      bc_plane   <= is_plane;
      bc_blk     <= is_blk;
      bc_lane_ok <= is_lane_ok;
      bc_rate0   <= is_rate0;
      bc_rate1   <= is_rate1;
      bc_tile    <= is_tile;
      bc_count   <= is_count;
    end

  // Source replay buffer
  always @(posedge clk)
    if (!reset_n)
      pair_count <= 8'd0;
    else if (is_valid_data)
      pair_count <= pair_count + 8'd1;

  // Write from the broadcast register, decoding the write one cycle ahead,
  // one enable per entry and one data copy per group of 16
  // A pair lands two cycles after BC, long before the reconstruction lane can ask for it.
  reg  [6:0]    write_index;
  reg  [127:0]  replay_we;
  reg  [127:0]  replay_data;
  wire [2047:0] replay_flat;

  always @(posedge clk)
    if (!reset_n)
      write_index <= 7'd0;
    else if (bc_valid)
      write_index <= write_index + 7'd1;

  always @(posedge clk)
    if (!reset_n)
      replay_we <= 128'd0;
    else
      replay_we <= {127'd0, bc_valid} << write_index;

  generate
    // Keep the data copies apart in synthesis
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_replay_group
      (* keep *)
      always @(posedge clk)
        if (bc_valid)
          replay_data[16*entry +: 16] <= bc_src;
    end

    for (entry = 0; entry < 128; entry = entry + 1) begin : g_replay
      reg [15:0] pair;

      assign replay_flat[16*entry +: 16] = pair;

      always @(posedge clk)
        if (replay_we[entry])
          pair <= replay_data[16*(entry/16) +: 16];
    end
  endgenerate

  // Register the replay address decoded into two one-hot halves, then the read data
  // The keep attribute stops synthesis from merging the decoded address with
  // those of the other replay stores.
  reg  [7:0]  read_high;
  reg  [15:0] read_low;
  reg  [15:0] read_pick;

  (* keep *)
  always @(posedge clk) begin
    read_high <= 8'd1 << rp_addr[6:4];
    read_low  <= 16'd1 << rp_addr[3:0];
  end

  always @* begin
    read_pick = 16'd0;
    for (i = 0; i < 128; i = i + 1)
      read_pick = read_pick | ({16{read_high[i/16] & read_low[i%16]}} & replay_flat[16*i +: 16]);
  end

  always @(posedge clk)
    rp_src <= read_pick;

  // Run the tile start handshake
  wire drained = !dec_valid & (issue_count == 2'd0) & !is_valid_data & !bc_valid
               & (pair_count == done_count) & recon_idle;

  always @(posedge clk)
    if (!reset_n) begin
      state      <= S_RUN;
      fresh      <= 1'b1;
      armed      <= 1'b0;
      copy_req   <= 1'b0;
      conv_start <= 1'b0;
      tile_start <= 1'b0;
    end else begin
      conv_start <= 1'b0;
      tile_start <= 1'b0;
      if (dec_take & cell_first)
        armed <= 1'b0;
      case (state)
        S_RUN:
          if (tile_hit)
            state <= S_DRAIN;
        S_DRAIN:
          if (drained) begin
            state    <= S_COPY;
            copy_req <= 1'b1;
          end
        S_COPY:
          if (copy_done) begin
            state      <= S_CONV;
            copy_req   <= 1'b0;
            conv_start <= 1'b1;
          end
        default:
          if (conv_done) begin
            state      <= S_RUN;
            tile_start <= 1'b1;
            armed      <= 1'b1;
            fresh      <= 1'b0;
          end
      endcase
    end

endmodule
