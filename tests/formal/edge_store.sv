// Lane 0 edge store proof

module edge_store_proof #(
  parameter PLACE = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         issue_ready,
  input  wire         issue_size8,
  input  wire [16:0]  block_tag,
  input  wire [15:0]  pair_src,
  input  wire [15:0]  pair_pred,
  input  wire [15:0]  cfg_qrecip,
  input  wire [10:0]  cfg_qstep,
  input  wire [23:0]  cfg_dq4,
  input  wire [15:0]  cfg_lambda,
  input  wire [23:0]  ct_data,
  input  wire [6:0]   rp_addr,
  input  wire [95:0]  other_cost,
  input  wire [2:0]   other_ok,
  input  wire [191:0] other_right,
  input  wire [191:0] other_bottom
);

  // Core reset synchronizer, as in the top level
  wire core_rst_n;

  denim_sync #(.WIDTH(1)) u_core_rst_sync (
    .clk   (clk),
    .d     (rst_n),
    .clr_n (rst_n),
    .q     (core_rst_n)
  );

  // Issue and broadcast stages of the sequencer
  // The queue's readiness and the block size are left free, so blocks follow
  // each other back to back or after any gap, in any mix of 4x4 and 8x8.
  reg        seq_reset_n;
  reg        is_valid;
  reg        is_first;
  reg        is_last;
  reg        is_size8;
  reg  [2:0] is_row;
  reg  [2:0] is_col;
  reg        bc_valid;
  reg        bc_first;
  reg        bc_last;
  reg        bc_size8;
  reg  [2:0] bc_row;
  reg  [2:0] bc_col;

  wire       wrap      = is_size8 ? (is_col == 3'd6) : (is_col == 3'd2);
  wire [2:0] next_col  = wrap ? 3'd0 : is_col + 3'd2;
  wire [2:0] next_row  = wrap ? is_row + 3'd1 : is_row;
  wire       next_last = is_size8 ? (next_row == 3'd7 && next_col == 3'd6)
                                  : (next_row == 3'd3 && next_col == 3'd2);
  wire       issue     = is_valid ? (is_last & issue_ready) : issue_ready;
  wire       advance   = is_valid & !is_last;

  always @(posedge clk)
    seq_reset_n <= core_rst_n;

  always @(posedge clk)
    if (!seq_reset_n)
      is_valid <= 1'b0;
    else
      is_valid <= issue | advance;

  always @(posedge clk)
    if (issue)
      is_size8 <= issue_size8;

  always @(posedge clk)
    if (issue) begin
      is_first <= 1'b1;
      is_last  <= 1'b0;
      is_row   <= 3'd0;
      is_col   <= 3'd0;
    end else if (advance) begin
      is_first <= 1'b0;
      is_last  <= next_last;
      is_row   <= next_row;
      is_col   <= next_col;
    end

  always @(posedge clk)
    if (!seq_reset_n)
      bc_valid <= 1'b0;
    else
      bc_valid <= is_valid;

  always @(posedge clk)
    if (is_valid) begin
      bc_first <= is_first;
      bc_last  <= is_last;
      bc_row   <= is_row;
      bc_col   <= is_col;
    end

  always @(posedge clk)
    if (is_valid & is_first)
      bc_size8 <= is_size8;

  // Lane 0 and the decision, wired as in the top level
  // Lane 0 is enabled for every block, and bit 4 of the block tag is the block size.
  wire        cost_valid;
  wire [31:0] cost;
  wire        cost_ok;
  wire [17:0] cost_tag;
  wire [63:0] lane_right;
  wire [63:0] lane_bottom;
  wire        edge_pop;
  wire        edge_valid;
  wire        edge_size8;

  denim_lane #(.LANE(0)) u_lane (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (1'b0),
    .cfg_qrecip  (cfg_qrecip),
    .cfg_qstep   (cfg_qstep),
    .cfg_dq4     (cfg_dq4),
    .cfg_lambda  (cfg_lambda),
    .bc_valid    (bc_valid),
    .bc_first    (bc_first),
    .bc_last     (bc_last),
    .bc_size8    (bc_size8),
    .bc_row      (bc_row),
    .bc_col      (bc_col),
    .bc_src      (pair_src),
    .bc_pred     (pair_pred),
    .bc_on       (1'b1),
    .bc_rate_add (12'd0),
    .bc_tag      ({block_tag[16:4], bc_size8, block_tag[3:0]}),
    .ct_addr     (),
    .ct_data     (ct_data),
    .cost_valid  (cost_valid),
    .cost        (cost),
    .cost_ok     (cost_ok),
    .cost_tag    (cost_tag),
    .edge_right  (lane_right),
    .edge_bottom (lane_bottom),
    .edge_pop    (edge_pop),
    .rp_addr     (rp_addr),
    .rp_pred     ()
  );

  denim_decide #(.LANES(4)) u_decide (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .cost_valid     (cost_valid),
    .cost           ({other_cost, cost}),
    .cost_ok        ({other_ok, cost_ok}),
    .cost_tag       (cost_tag),
    .lane_right     ({other_right, lane_right}),
    .lane_bottom    ({other_bottom, lane_bottom}),
    .lane_edge_pop  (edge_pop),
    .edge_valid     (edge_valid),
    .edge_plane     (),
    .edge_blk       (),
    .edge_size8     (edge_size8),
    .edge_right     (),
    .edge_bottom    (),
    .win_valid      (),
    .win_data       (),
    .stat_block_inc ()
  );

  // Lane internals, connected by the proof script after flattening
  wire         probe_l9_valid;
  wire         probe_l9_on;
  wire         probe_right_hit;
  wire [2:0]   probe_l9_row;
  wire [15:0]  probe_l9_rec;
  wire [2:0]   probe_read_right;
  wire [191:0] probe_right_store;

  // Store byte of entry 1 at the place with the entry compare stuck at 1
  reg  [7:0] mutant_byte;
  wire [7:0] store_byte = probe_right_store[64 + 8*PLACE +: 8];

  always @(posedge clk)
    if (probe_l9_valid & probe_l9_on & probe_right_hit & (probe_l9_row == PLACE))
      mutant_byte <= probe_l9_rec[15:8];

  // Hold the core in reset for the first two cycles after power-up
  reg [1:0] steps = 2'd0;

  always @(posedge clk)
    if (steps != 2'd3)
      steps <= steps + 2'd1;

  always @*
    if (steps < 2'd2)
      assume (!rst_n);

  // The edge predictor reads places 4 to 7 only with edge_valid and edge_size8
  wire judged = (steps == 2'd3) & edge_valid & ((PLACE < 4) | edge_size8) & probe_read_right[1];

  always @*
    if (judged)
      assert (mutant_byte == store_byte);

  // Show the judged case, also after the bytes were equal and then parted
  reg equal = 1'b0;
  reg differed = 1'b0;

  always @(posedge clk)
    if (steps == 2'd3) begin
      if (mutant_byte == store_byte)
        equal <= 1'b1;
      else if (equal)
        differed <= 1'b1;
    end

  always @* begin
    cover (judged);
    cover (judged & differed);
  end

endmodule
