// Candidate lane

module denim_lane #(
  parameter LANE = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [15:0] cfg_qrecip,
  input  wire [10:0] cfg_qstep,
  input  wire [23:0] cfg_dq4,
  input  wire [15:0] cfg_lambda,

  input  wire        bc_valid,
  input  wire        bc_first,
  input  wire        bc_last,
  input  wire        bc_size8,
  input  wire [2:0]  bc_row,
  input  wire [2:0]  bc_col,
  input  wire [15:0] bc_src,
  input  wire [15:0] bc_pred,
  input  wire        bc_on,
  input  wire [11:0] bc_rate_add,
  input  wire [17:0] bc_tag,

  output wire [13:0] ct_addr,
  input  wire [23:0] ct_data,

  output wire        cost_valid,
  output wire [31:0] cost,
  output wire        cost_ok,
  output wire [17:0] cost_tag,

  output wire [63:0] edge_right,
  output wire [63:0] edge_bottom,
  input  wire        edge_pop,

  input  wire [6:0]  rp_addr,
  output wire [15:0] rp_pred
);

  localparam DPCM = (LANE == 0) ? 1 : (LANE == 1) ? 2 : 0;

  genvar k;

  // Rows left after a number of 3:2 compressor levels
  function integer rows_after;
    input integer rows;
    input integer levels;
    integer step;
    begin
      rows_after = rows;
      for (step = 0; step < levels; step = step + 1)
        rows_after = 2 * (rows_after / 3) + rows_after % 3;
    end
  endfunction

  // Local reset
  // The core reset reaches every unit from one synchronizer, so each lane
  // registers its own copy and its stages leave reset one cycle later.
  reg reset_n;

  (* keep *)
  always @(posedge clk)
    reset_n <= rst_n;

  // L0: lane input register
  reg        l0_valid;
  reg        l0_on;
  reg        l0_first;
  reg        l0_last;
  reg [17:0] l0_tag;
  reg        l0_size8;
  reg [2:0]  l0_row;
  reg [2:0]  l0_col;
  reg [15:0] l0_src;
  reg [15:0] l0_pred;

  // Keep the control registers of every lane apart in synthesis, so that no
  // register drives the stages of all lanes
  (* keep *)
  always @(posedge clk) begin
    if (!reset_n)
      l0_valid <= 1'b0;
    else
      l0_valid <= bc_valid;
  end

  (* keep *)
  always @(posedge clk) begin
    if (bc_valid) begin
      l0_on    <= bc_on;
      l0_first <= bc_first;
      l0_last  <= bc_last;
    end
  end

  always @(posedge clk) begin
    if (bc_valid & bc_first)
      l0_tag <= bc_tag;
  end

  (* keep *)
  always @(posedge clk) begin
    if (bc_valid & bc_on) begin
      l0_size8    <= bc_size8;
      l0_row      <= bc_row;
      l0_col      <= bc_col;
      l0_src      <= bc_src;
      l0_pred     <= bc_pred;
    end
  end

  // Hold the vector rate for the accumulator at L8. One register is enough
  // because the next block's first pair reaches L0 at least eight cycles
  // later, after this block's first pair has left L7.
  wire [11:0] rate_seed;

  generate
    if (LANE >= 2) begin : g_rate_hold
      reg [11:0] rate_hold;

      always @(posedge clk) begin
        if (bc_valid & bc_first & bc_on)
          rate_hold <= bc_rate_add;
      end

      assign rate_seed = rate_hold;
    end else begin : g_no_rate_hold
      assign rate_seed = 12'd0;
    end
  endgenerate

  // Local lambda copy
  // The copy loads when it differs from the shared shadow, so it follows one
  // cycle late. The shadow changes only at a tile start with the lanes empty.
  reg [15:0] lambda;

  (* keep *)
  always @(posedge clk) begin
    if (!reset_n | (cfg_lambda != lambda))
      lambda <= cfg_lambda;
  end

  // L1 to L9: residual to reconstruction
  wire        l5_valid;
  wire        l5_on;
  wire        l5_first;
  wire        l5_last;
  wire [13:0] l5_address;
  wire [1:0]  l5_nonzero;
  wire        l9_valid;
  wire        l9_on;
  wire        l9_first;
  wire        l9_last;
  wire        l9_size8;
  wire [2:0]  l9_row;
  wire [2:0]  l9_col;
  wire [17:0] l9_tag;
  wire [15:0] l9_rec;
  wire [15:0] l9_distance;

  denim_lane_arith #(
    .DPCM     (DPCM),
    .BLOCK    (18),
    .DISTANCE (1)
  ) u_arith (
    .clk         (clk),
    .rst_n       (reset_n),
    .cfg_qrecip  (cfg_qrecip),
    .cfg_qstep   (cfg_qstep),
    .cfg_dq4     (cfg_dq4),
    .in_valid    (l0_valid),
    .in_on       (l0_on),
    .in_first    (l0_first),
    .in_last     (l0_last),
    .in_size8    (l0_size8),
    .in_row      (l0_row),
    .in_col      (l0_col),
    .in_mode     (2'd0),
    .in_src      (l0_src),
    .in_pred     (l0_pred),
    .in_block    (l0_tag),
    .l5_valid    (l5_valid),
    .l5_on       (l5_on),
    .l5_first    (l5_first),
    .l5_last     (l5_last),
    .l5_col      (),
    .l5_block    (),
    .l5_level    (),
    .l5_address  (l5_address),
    .l5_nonzero  (l5_nonzero),
    .l9_valid    (l9_valid),
    .l9_on       (l9_on),
    .l9_first    (l9_first),
    .l9_last     (l9_last),
    .l9_size8    (l9_size8),
    .l9_row      (l9_row),
    .l9_col      (l9_col),
    .l9_block    (l9_tag),
    .l9_rec      (l9_rec),
    .l9_distance (l9_distance),
    .active      ()
  );

  // L6: cost table read, addressed by the level magnitudes registered at L5
  assign ct_addr = l5_address;

  reg        l6_valid;
  reg        l6_on;
  reg        l6_first;
  reg        l6_last;
  reg [23:0] l6_entry;
  reg [1:0]  l6_nonzero;

  always @(posedge clk) begin
    if (!reset_n)
      l6_valid <= 1'b0;
    else
      l6_valid <= l5_valid;
  end

  always @(posedge clk) begin
    if (l5_valid) begin
      l6_on    <= l5_on;
      l6_first <= l5_first;
      l6_last  <= l5_last;
    end
    if (l5_valid & l5_on) begin
      l6_entry   <= ct_data;
      l6_nonzero <= l5_nonzero;
    end
  end

  // L7: rate of the pair
  // The block flags are also kept in registers loaded only for an enabled
  // lane, so that synthesis cannot merge them across lanes into one
  // register that drives every accumulator.
  reg        l7_valid;
  reg        l7_on;
  reg        l7_last;
  reg        l7_start;
  reg        l7_final;
  reg [13:0] l7_rate;

  wire [13:0] pair_rate = {2'd0, l6_entry[11:0]} + {2'd0, l6_entry[23:12]}
                        + {8'd0, l6_nonzero[0] & l6_nonzero[1], l6_nonzero[0] ^ l6_nonzero[1], 4'd0};

  always @(posedge clk) begin
    if (!reset_n)
      l7_valid <= 1'b0;
    else
      l7_valid <= l6_valid;
  end

  always @(posedge clk) begin
    if (l6_valid) begin
      l7_on   <= l6_on;
      l7_last <= l6_last;
    end
    if (l6_valid & l6_on) begin
      l7_start <= l6_first;
      l7_final <= l6_last;
      l7_rate  <= pair_rate;
    end
  end

  // L8: rate accumulate. The block total has its own register so the
  // lambda multipliers see a new operand only once per block.
  reg [18:0] l8_rate;
  reg [18:0] l8_total;

  // Add both bases ahead of the block start select
  wire [18:0] rate_first = {7'd0, rate_seed} + {5'd0, l7_rate};
  wire [18:0] rate_more  = l8_rate + {5'd0, l7_rate};
  wire [18:0] rate_sum   = l7_start ? rate_first : rate_more;

  reg l8_ready;

  always @(posedge clk) begin
    if (!reset_n)
      l8_ready <= 1'b0;
    else
      l8_ready <= l7_valid & l7_on & l7_final;
  end

  always @(posedge clk) begin
    if (l7_valid & l7_on)
      l8_rate <= rate_sum;
    if (l7_valid & l7_on & l7_final)
      l8_total <= rate_sum;
  end

  // Edge samples of the last three blocks
  // The read side has a one-hot pointer for each store, so each pointer bit
  // selects 64 samples on the turnaround path to the decision.
  reg [1:0]   edge_write;
  reg [2:0]   read_right;
  reg [2:0]   read_bottom;
  reg [191:0] right_store;
  reg [191:0] bottom_store;

  wire right_hit  = l9_col == (l9_size8 ? 3'd6 : 3'd2);
  wire bottom_hit = l9_row == (l9_size8 ? 3'd7 : 3'd3);

  always @(posedge clk) begin
    if (!reset_n)
      edge_write <= 2'd0;
    else if (l9_valid & l9_last)
      edge_write <= (edge_write == 2'd2) ? 2'd0 : edge_write + 2'd1;
  end

  (* keep *)
  always @(posedge clk) begin
    if (!reset_n) begin
      read_right  <= 3'b001;
      read_bottom <= 3'b001;
    end else if (edge_pop) begin
      read_right  <= {read_right[1:0], read_right[2]};
      read_bottom <= {read_bottom[1:0], read_bottom[2]};
    end
  end

  // Write edge samples by decoded position
  // Each sample has its own enable, so no tool has to lower a variable part-select on the left side.
  genvar entry;
  genvar place;

  generate
    for (entry = 0; entry < 3; entry = entry + 1) begin : g_edge_entry
      for (place = 0; place < 8; place = place + 1) begin : g_edge_place
        always @(posedge clk)
          if (l9_valid & l9_on & right_hit & (edge_write == entry) & (l9_row == place))
            right_store[64*entry + 8*place +: 8] <= l9_rec[15:8];
      end

      for (place = 0; place < 8; place = place + 2) begin : g_edge_pair
        always @(posedge clk)
          if (l9_valid & l9_on & bottom_hit & (edge_write == entry) & (l9_col == place))
            bottom_store[64*entry + 8*place +: 16] <= l9_rec;
      end
    end
  endgenerate

  assign edge_right  = ({64{read_right[0]}} & right_store[63:0])
                     | ({64{read_right[1]}} & right_store[127:64])
                     | ({64{read_right[2]}} & right_store[191:128]);
  assign edge_bottom = ({64{read_bottom[0]}} & bottom_store[63:0])
                     | ({64{read_bottom[1]}} & bottom_store[127:64])
                     | ({64{read_bottom[2]}} & bottom_store[191:128]);

  // L9: lambda x rate partial products, reduced to four rows
  localparam RATE_ROWS   = 19;
  localparam RATE_LEVELS = 4;
  localparam RATE_WIDTH  = 32;

  reg         l9_ready;
  reg [127:0] l9_rate_rows;

  wire [RATE_WIDTH*RATE_ROWS*(RATE_LEVELS+1)-1:0] rate_tree;

  genvar level;
  genvar row;

  generate
    // Form partial products modulo 2^32
    for (row = 0; row < RATE_ROWS; row = row + 1) begin : g_rate_partial
      assign rate_tree[RATE_WIDTH*row +: RATE_WIDTH] = l8_total[row] ? ({16'd0, lambda} << row) : {RATE_WIDTH{1'b0}};
    end

    // Reduce three rows to two per group
    for (level = 0; level < RATE_LEVELS; level = level + 1) begin : g_rate_level
      localparam integer COUNT  = rows_after(RATE_ROWS, level);
      localparam integer GROUPS = COUNT / 3;
      localparam integer NEXT   = rows_after(RATE_ROWS, level + 1);
      localparam integer BASE   = RATE_WIDTH * RATE_ROWS * level;
      localparam integer TARGET = RATE_WIDTH * RATE_ROWS * (level + 1);

      for (row = 0; row < RATE_ROWS; row = row + 1) begin : g_row
        if (row < 2 * GROUPS) begin : g_compress
          wire [RATE_WIDTH-1:0] a = rate_tree[BASE + RATE_WIDTH*(3*(row/2))     +: RATE_WIDTH];
          wire [RATE_WIDTH-1:0] b = rate_tree[BASE + RATE_WIDTH*(3*(row/2) + 1) +: RATE_WIDTH];
          wire [RATE_WIDTH-1:0] c = rate_tree[BASE + RATE_WIDTH*(3*(row/2) + 2) +: RATE_WIDTH];

          if (row % 2 == 0) begin : g_sum
            assign rate_tree[TARGET + RATE_WIDTH*row +: RATE_WIDTH] = a ^ b ^ c;
          end else begin : g_carry
            assign rate_tree[TARGET + RATE_WIDTH*row +: RATE_WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
          end
        end else if (row < NEXT) begin : g_pass
          assign rate_tree[TARGET + RATE_WIDTH*row +: RATE_WIDTH] = rate_tree[BASE + RATE_WIDTH*(row + GROUPS) +: RATE_WIDTH];
        end else begin : g_unused
          assign rate_tree[TARGET + RATE_WIDTH*row +: RATE_WIDTH] = {RATE_WIDTH{1'b0}};
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n)
      l9_ready <= 1'b0;
    else
      l9_ready <= l8_ready;
  end

  always @(posedge clk) begin
    if (l8_ready)
      l9_rate_rows <= rate_tree[RATE_WIDTH*RATE_ROWS*RATE_LEVELS +: 128];
  end

  // L10: last two reduction levels of lambda x rate, left in carry-save form
  reg [31:0] l10_rate_sum;
  reg [31:0] l10_rate_carry;

  wire [31:0] rate_row0    = l9_rate_rows[31:0];
  wire [31:0] rate_row1    = l9_rate_rows[63:32];
  wire [31:0] rate_row2    = l9_rate_rows[95:64];
  wire [31:0] rate_row3    = l9_rate_rows[127:96];
  wire [31:0] rate_sum_a   = rate_row0 ^ rate_row1 ^ rate_row2;
  wire [31:0] rate_carry_a = ((rate_row0 & rate_row1) | (rate_row0 & rate_row2) | (rate_row1 & rate_row2)) << 1;
  wire [31:0] rate_sum_b   = rate_sum_a ^ rate_carry_a ^ rate_row3;
  wire [31:0] rate_carry_b = ((rate_sum_a & rate_carry_a) | (rate_sum_a & rate_row3) | (rate_carry_a & rate_row3)) << 1;

  always @(posedge clk) begin
    if (l9_ready) begin
      l10_rate_sum   <= rate_sum_b;
      l10_rate_carry <= rate_carry_b;
    end
  end

  // L10: squared error of the pair as sum and carry
  reg        l10_valid;
  reg        l10_on;
  reg        l10_first;
  reg        l10_last;
  reg        l10_start;
  reg        l10_final;
  reg [17:0] l10_tag;
  reg [31:0] l10_square_sum;
  reg [31:0] l10_square_carry;

  localparam SQUARE_ROWS   = 8;
  localparam SQUARE_LEVELS = 4;
  localparam SQUARE_WIDTH  = 16;

  wire [31:0] square_sum_next;
  wire [31:0] square_carry_next;

  generate
    for (k = 0; k < 2; k = k + 1) begin : g_square
      wire [7:0] distance = l9_distance[8*k +: 8];

      wire [SQUARE_WIDTH*SQUARE_ROWS*(SQUARE_LEVELS+1)-1:0] tree;

      // Form partial products of the square, each cross product once at twice its weight:
      // row i is distance[i] * (2^(2i) + sum over j > i of distance[j] * 2^(i+j+1))
      for (row = 0; row < SQUARE_ROWS - 1; row = row + 1) begin : g_partial
        wire [SQUARE_WIDTH-1:0] pairs = {distance[7:row+1], 2'b01};

        assign tree[SQUARE_WIDTH*row +: SQUARE_WIDTH] = distance[row] ? (pairs << (2*row)) : {SQUARE_WIDTH{1'b0}};
      end

      assign tree[SQUARE_WIDTH*(SQUARE_ROWS-1) +: SQUARE_WIDTH] = {1'b0, distance[7], 14'd0};

      // Reduce three rows to two per group
      for (level = 0; level < SQUARE_LEVELS; level = level + 1) begin : g_level
        localparam integer COUNT  = rows_after(SQUARE_ROWS, level);
        localparam integer GROUPS = COUNT / 3;
        localparam integer NEXT   = rows_after(SQUARE_ROWS, level + 1);
        localparam integer BASE   = SQUARE_WIDTH * SQUARE_ROWS * level;
        localparam integer TARGET = SQUARE_WIDTH * SQUARE_ROWS * (level + 1);

        for (row = 0; row < SQUARE_ROWS; row = row + 1) begin : g_row
          if (row < 2 * GROUPS) begin : g_compress
            wire [SQUARE_WIDTH-1:0] a = tree[BASE + SQUARE_WIDTH*(3*(row/2))     +: SQUARE_WIDTH];
            wire [SQUARE_WIDTH-1:0] b = tree[BASE + SQUARE_WIDTH*(3*(row/2) + 1) +: SQUARE_WIDTH];
            wire [SQUARE_WIDTH-1:0] c = tree[BASE + SQUARE_WIDTH*(3*(row/2) + 2) +: SQUARE_WIDTH];

            if (row % 2 == 0) begin : g_sum
              assign tree[TARGET + SQUARE_WIDTH*row +: SQUARE_WIDTH] = a ^ b ^ c;
            end else begin : g_carry
              assign tree[TARGET + SQUARE_WIDTH*row +: SQUARE_WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
            end
          end else if (row < NEXT) begin : g_pass
            assign tree[TARGET + SQUARE_WIDTH*row +: SQUARE_WIDTH] = tree[BASE + SQUARE_WIDTH*(row + GROUPS) +: SQUARE_WIDTH];
          end else begin : g_unused
            assign tree[TARGET + SQUARE_WIDTH*row +: SQUARE_WIDTH] = {SQUARE_WIDTH{1'b0}};
          end
        end
      end

      // A square stays below 2^16, so neither vector carries out
      assign square_sum_next[16*k +: 16]   = tree[SQUARE_WIDTH*SQUARE_ROWS*SQUARE_LEVELS +: SQUARE_WIDTH];
      assign square_carry_next[16*k +: 16] = tree[SQUARE_WIDTH*(SQUARE_ROWS*SQUARE_LEVELS + 1) +: SQUARE_WIDTH];
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n)
      l10_valid <= 1'b0;
    else
      l10_valid <= l9_valid;
  end

  always @(posedge clk) begin
    if (l9_valid) begin
      l10_on    <= l9_on;
      l10_first <= l9_first;
      l10_last  <= l9_last;
    end
    if (l9_valid & l9_first)
      l10_tag <= l9_tag;
    if (l9_valid & l9_on) begin
      l10_start        <= l9_first;
      l10_final        <= l9_last;
      l10_square_sum   <= square_sum_next;
      l10_square_carry <= square_carry_next;
    end
  end

  // L11: block cost accumulate in carry-save form
  // The squared errors go in shifted by 8 and the lambda x rate joins as two
  // rows with the block's last pair. The block SSE stays below 2^22, so the
  // sum modulo 2^32 equals the cost formed from a 22-bit SSE. The lower half
  // of the sum is also resolved here, so that L12 adds only the upper half.
  reg        l11_valid;
  reg        l11_on;
  reg        l11_last;
  reg [17:0] l11_tag;
  reg [31:0] l11_sum;
  reg [31:0] l11_carry;
  reg [16:0] l11_low;

  wire [31:0] base_sum   = l10_start ? 32'd0 : l11_sum;
  wire [31:0] base_carry = l10_start ? 32'd0 : l11_carry;
  wire [31:0] square0_sum   = {8'd0, l10_square_sum[15:0], 8'd0};
  wire [31:0] square0_carry = {8'd0, l10_square_carry[15:0], 8'd0};
  wire [31:0] square1_sum   = {8'd0, l10_square_sum[31:16], 8'd0};
  wire [31:0] square1_carry = {8'd0, l10_square_carry[31:16], 8'd0};
  wire [31:0] rate_sum_term   = l10_final ? l10_rate_sum : 32'd0;
  wire [31:0] rate_carry_term = l10_final ? l10_rate_carry : 32'd0;

  // Reduce eight terms to two in four levels
  wire [31:0] level1_sum_a   = base_sum ^ base_carry ^ square0_sum;
  wire [31:0] level1_carry_a = ((base_sum & base_carry) | (base_sum & square0_sum) | (base_carry & square0_sum)) << 1;
  wire [31:0] level1_sum_b   = square0_carry ^ square1_sum ^ square1_carry;
  wire [31:0] level1_carry_b = ((square0_carry & square1_sum) | (square0_carry & square1_carry) | (square1_sum & square1_carry)) << 1;
  wire [31:0] level2_sum_a   = level1_sum_a ^ level1_carry_a ^ level1_sum_b;
  wire [31:0] level2_carry_a = ((level1_sum_a & level1_carry_a) | (level1_sum_a & level1_sum_b) | (level1_carry_a & level1_sum_b)) << 1;
  wire [31:0] level2_sum_b   = level1_carry_b ^ rate_sum_term ^ rate_carry_term;
  wire [31:0] level2_carry_b = ((level1_carry_b & rate_sum_term) | (level1_carry_b & rate_carry_term) | (rate_sum_term & rate_carry_term)) << 1;
  wire [31:0] level3_sum     = level2_sum_a ^ level2_carry_a ^ level2_sum_b;
  wire [31:0] level3_carry   = ((level2_sum_a & level2_carry_a) | (level2_sum_a & level2_sum_b) | (level2_carry_a & level2_sum_b)) << 1;
  wire [31:0] level4_sum     = level3_sum ^ level3_carry ^ level2_carry_b;
  wire [31:0] level4_carry   = ((level3_sum & level3_carry) | (level3_sum & level2_carry_b) | (level3_carry & level2_carry_b)) << 1;

  always @(posedge clk) begin
    if (!reset_n)
      l11_valid <= 1'b0;
    else
      l11_valid <= l10_valid;
  end

  always @(posedge clk) begin
    if (l10_valid) begin
      l11_on   <= l10_on;
      l11_last <= l10_last;
    end
    if (l10_valid & l10_first)
      l11_tag <= l10_tag;
    if (l10_valid & l10_on) begin
      l11_sum   <= level4_sum;
      l11_carry <= level4_carry;
      l11_low   <= {1'b0, level4_sum[15:0]} + {1'b0, level4_carry[15:0]};
    end
  end

  // L12: block cost
  reg        l12_valid;
  reg        l12_on;
  reg [17:0] l12_tag;
  reg [31:0] l12_cost;

  wire block_done = l11_valid & l11_last;

  always @(posedge clk) begin
    if (!reset_n)
      l12_valid <= 1'b0;
    else
      l12_valid <= block_done;
  end

  always @(posedge clk) begin
    if (block_done) begin
      l12_on  <= l11_on;
      l12_tag <= l11_tag;
    end
    if (block_done & l11_on)
      l12_cost <= {l11_sum[31:16] + l11_carry[31:16] + {15'd0, l11_low[16]}, l11_low[15:0]};
  end

  assign cost_valid = l12_valid;
  assign cost       = l12_cost;
  assign cost_ok    = l12_on;
  assign cost_tag   = l12_tag;

  // Predictor replay buffer for the reconstruction lane
  generate
    if (LANE >= 2) begin : g_replay
      genvar index;
      genvar bit_index;

      // Write one entry a pair at L0 through a one-hot slot pointer, so no
      // write address decode sits behind the broadcast register. The write
      // data has its own copy of the L0 predictor, which the keep attribute
      // holds apart, so the 128 entries do not load the residual at L1.
      reg [127:0] replay_slot;
      reg [15:0]  replay_pred;
      reg [15:0]  replay [0:127];

      always @(posedge clk) begin
        if (!reset_n)
          replay_slot <= 128'd1;
        else if (l0_valid)
          replay_slot <= {replay_slot[126:0], replay_slot[127]};
      end

      (* keep *)
      always @(posedge clk) begin
        if (bc_valid & bc_on)
          replay_pred <= bc_pred;
      end

      for (index = 0; index < 128; index = index + 1) begin : g_write
        always @(posedge clk) begin
          if (l0_valid & l0_on & replay_slot[index])
            replay[index] <= replay_pred;
        end
      end

      // Register the address decoded into two one-hot halves, then read as an AND-OR and
      // register the data. The address crosses from the reconstruction lane, so the read
      // takes two cycles. The keep attribute stops synthesis from merging the decoded
      // address with those of the other replay stores.
      reg  [7:0]        read_high;
      reg  [15:0]       read_low;
      wire [16*128-1:0] column;
      wire [127:0]      select;
      wire [15:0]       read_data;
      reg  [15:0]       read_hold;

      (* keep *)
      always @(posedge clk) begin
        read_high <= 8'd1 << rp_addr[6:4];
        read_low  <= 16'd1 << rp_addr[3:0];
      end

      for (index = 0; index < 128; index = index + 1) begin : g_entry
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_bit
          assign column[128*bit_index + index] = replay[index][bit_index];
        end
        assign select[index] = read_high[index / 16] & read_low[index % 16];
      end

      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_read
        assign read_data[bit_index] = |(select & column[128*bit_index +: 128]);
      end

      always @(posedge clk)
        read_hold <= read_data;

      assign rp_pred = read_hold;
    end else begin : g_no_replay
      assign rp_pred = 16'd0;
    end
  endgenerate

endmodule
