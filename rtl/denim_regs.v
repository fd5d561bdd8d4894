// Configuration registers

module denim_regs (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        reg_we,
  input  wire [7:0]  reg_addr,
  input  wire [7:0]  reg_wdata,
  output reg  [7:0]  reg_rdata,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        copy_req,
  output wire        copy_done,
  output wire        core_ready,
  output wire [15:0] cfg_lambda,
  output wire [10:0] cfg_qstep,
  output wire [15:0] cfg_qrecip,
  output wire [23:0] cfg_dq4,
  output wire [3:0]  cfg_lane_en,
  output wire [8:0]  cfg_tile_cells,
  input  wire [1:0]  stat_invalid_inc,
  input  wire        stat_block_inc
);

  // Register reset values
  localparam [15:0] LAMBDA_RESET     = 16'h0100;
  localparam [10:0] QSTEP_RESET      = 11'h040;
  localparam [15:0] QRECIP_RESET     = 16'h0400;
  localparam [3:1]  LANE_EN_RESET    = 3'b111;
  localparam [8:0]  TILE_CELLS_RESET = 9'h010;
  localparam [7:0]  BLOCK_ID         = 8'h5C;

  // Ring domain state
  reg [15:0] staging_lambda_q;
  reg [10:0] staging_qstep_q;
  reg [15:0] staging_qrecip_q;
  reg [3:1]  staging_lane_en_q;
  reg [8:0]  staging_tile_cells_q;

  reg [15:0] hold_lambda_q;
  reg [10:0] hold_qstep_q;
  reg [15:0] hold_qrecip_q;
  reg [3:1]  hold_lane_en_q;
  reg [8:0]  hold_tile_cells_q;

  reg        pending_q;
  reg        waiting_q;
  reg        commit_pending_q;
  reg        open_q;

  wire       ack_seen;
  wire       reload_seen;
  wire [7:0] invalid_gray_seen;
  wire [7:0] block_gray_seen;

  // Core domain state
  reg        ack_q;
  reg        reload_q;
  reg        load_q;
  reg        load_request_q;
  reg        sum_q;
  reg        sum_request_q;
  reg        ready_q;
  reg        copy_done_q;

  reg [15:0] shadow_lambda_q;
  reg [10:0] shadow_qstep_q;
  reg [15:0] shadow_qrecip_q;
  reg [14:0] dq4_upper_q;
  reg [18:0] dq4_lower_q;
  reg [23:0] shadow_dq4_q;
  reg [3:0]  shadow_lane_en_q;
  reg [8:0]  shadow_tile_cells_q;

  reg [7:0]  invalid_total_q;
  reg [7:0]  invalid_shown_q;
  reg [7:0]  invalid_gray_q;
  reg [7:0]  block_count_q;
  reg [7:0]  block_gray_q;

  wire       pending_seen;
  wire       open_seen;
  wire       ring_running;

  // Decode ring writes
  wire write_lambda_lo     = reg_we & (reg_addr == 8'h00);
  wire write_lambda_hi     = reg_we & (reg_addr == 8'h01);
  wire write_qstep_lo      = reg_we & (reg_addr == 8'h02);
  wire write_qstep_hi      = reg_we & (reg_addr == 8'h03);
  wire write_qrecip_lo     = reg_we & (reg_addr == 8'h04);
  wire write_qrecip_hi     = reg_we & (reg_addr == 8'h05);
  wire write_lane_en       = reg_we & (reg_addr == 8'h06);
  wire write_tile_cells_lo = reg_we & (reg_addr == 8'h07);
  wire write_tile_cells_hi = reg_we & (reg_addr == 8'h08);
  wire write_commit        = reg_we & (reg_addr == 8'h09);

  // Staging registers. The reset is folded into the load enable so that
  // every register group can sit behind a clock gate.
  always @(posedge ring_clk)
    if (!ring_rst_n | write_lambda_lo)
      staging_lambda_q[7:0] <= ring_rst_n ? reg_wdata : LAMBDA_RESET[7:0];

  always @(posedge ring_clk)
    if (!ring_rst_n | write_lambda_hi)
      staging_lambda_q[15:8] <= ring_rst_n ? reg_wdata : LAMBDA_RESET[15:8];

  always @(posedge ring_clk)
    if (!ring_rst_n | write_qstep_lo)
      staging_qstep_q[7:0] <= ring_rst_n ? reg_wdata : QSTEP_RESET[7:0];

  always @(posedge ring_clk)
    if (!ring_rst_n | write_qstep_hi)
      staging_qstep_q[10:8] <= ring_rst_n ? reg_wdata[2:0] : QSTEP_RESET[10:8];

  always @(posedge ring_clk)
    if (!ring_rst_n | write_qrecip_lo)
      staging_qrecip_q[7:0] <= ring_rst_n ? reg_wdata : QRECIP_RESET[7:0];

  always @(posedge ring_clk)
    if (!ring_rst_n | write_qrecip_hi)
      staging_qrecip_q[15:8] <= ring_rst_n ? reg_wdata : QRECIP_RESET[15:8];

  always @(posedge ring_clk)
    if (!ring_rst_n | write_lane_en)
      staging_lane_en_q <= ring_rst_n ? reg_wdata[3:1] : LANE_EN_RESET;

  always @(posedge ring_clk)
    if (!ring_rst_n | write_tile_cells_lo)
      staging_tile_cells_q[7:0] <= ring_rst_n ? reg_wdata : TILE_CELLS_RESET[7:0];

  always @(posedge ring_clk)
    if (!ring_rst_n | write_tile_cells_hi)
      staging_tile_cells_q[8] <= ring_rst_n ? reg_wdata[0] : TILE_CELLS_RESET[8];

  // Commit handshake, ring side
  wire ring_idle = ~pending_q & ~ack_seen;
  wire transfer  = ring_idle & (write_commit | waiting_q);

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      pending_q <= 1'b0;
    else if (ring_idle & (write_commit | waiting_q | reload_seen))
      pending_q <= 1'b1;
    else if (ack_seen)
      pending_q <= 1'b0;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      waiting_q <= 1'b0;
    else if (transfer)
      waiting_q <= 1'b0;
    else if (write_commit)
      waiting_q <= 1'b1;
  end

  // Mark a pending level that carries a commit. A level raised by the
  // core's reload alone carries none.
  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      commit_pending_q <= 1'b0;
    else if (transfer)
      commit_pending_q <= 1'b1;
    else if (ack_seen)
      commit_pending_q <= 1'b0;
  end

  // Hold the open level from a commit until the core has taken it. It is a
  // flop of its own because waiting and pending swap in one cycle at a
  // transfer, and their OR can glitch into the core's synchronizer.
  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      open_q <= 1'b0;
    else
      open_q <= write_commit | waiting_q | transfer | (commit_pending_q & ~ack_seen);
  end

  // Holding bank. A ring reset clears it one cycle after the pending level,
  // so the core never samples it while it changes.
  wire hold_clear = ~ring_rst_n & ~pending_q;

  always @(posedge ring_clk) begin
    if (hold_clear | transfer) begin
      hold_lambda_q     <= hold_clear ? LAMBDA_RESET     : staging_lambda_q;
      hold_qstep_q      <= hold_clear ? QSTEP_RESET      : staging_qstep_q;
      hold_qrecip_q     <= hold_clear ? QRECIP_RESET     : staging_qrecip_q;
      hold_lane_en_q    <= hold_clear ? LANE_EN_RESET    : staging_lane_en_q;
      hold_tile_cells_q <= hold_clear ? TILE_CELLS_RESET : staging_tile_cells_q;
    end
  end

  // Bring core levels into the ring domain
  denim_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (ring_clk),
    .d     (ack_q),
    .clr_n (1'b1),
    .q     (ack_seen)
  );

  denim_sync #(.WIDTH(1)) u_reload_sync (
    .clk   (ring_clk),
    .d     (reload_q),
    .clr_n (1'b1),
    .q     (reload_seen)
  );

  denim_sync #(.WIDTH(8)) u_invalid_sync (
    .clk   (ring_clk),
    .d     (invalid_gray_q),
    .clr_n (1'b1),
    .q     (invalid_gray_seen)
  );

  denim_sync #(.WIDTH(8)) u_block_sync (
    .clk   (ring_clk),
    .d     (block_gray_q),
    .clr_n (1'b1),
    .q     (block_gray_seen)
  );

  // Convert status counts to binary
  wire [7:0] invalid_count;
  wire [7:0] block_count;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_gray
      assign invalid_count[bit_index] = ^invalid_gray_seen[7:bit_index];
      assign block_count[bit_index]   = ^block_gray_seen[7:bit_index];
    end
  endgenerate

  // Read registers
  always @(*) begin
    case (reg_addr)
      8'h00:   reg_rdata = staging_lambda_q[7:0];
      8'h01:   reg_rdata = staging_lambda_q[15:8];
      8'h02:   reg_rdata = staging_qstep_q[7:0];
      8'h03:   reg_rdata = {5'd0, staging_qstep_q[10:8]};
      8'h04:   reg_rdata = staging_qrecip_q[7:0];
      8'h05:   reg_rdata = staging_qrecip_q[15:8];
      8'h06:   reg_rdata = {4'd0, staging_lane_en_q, 1'b1};
      8'h07:   reg_rdata = staging_tile_cells_q[7:0];
      8'h08:   reg_rdata = {7'd0, staging_tile_cells_q[8]};
      8'h09:   reg_rdata = {6'd0, waiting_q & commit_pending_q, open_q};
      8'h0A:   reg_rdata = invalid_count;
      8'h0B:   reg_rdata = block_count;
      8'h0F:   reg_rdata = BLOCK_ID;
      default: reg_rdata = 8'h00;
    endcase
  end

  // Bring ring levels into the core domain
  denim_sync #(.WIDTH(1)) u_pending_sync (
    .clk   (clk),
    .d     (pending_q),
    .clr_n (1'b1),
    .q     (pending_seen)
  );

  denim_sync #(.WIDTH(1)) u_open_sync (
    .clk   (clk),
    .d     (open_q),
    .clr_n (1'b1),
    .q     (open_seen)
  );

  denim_sync #(.WIDTH(1)) u_ring_state_sync (
    .clk   (clk),
    .d     (ring_rst_n),
    .clr_n (1'b1),
    .q     (ring_running)
  );

  // Commit handshake, core side. The holding bank is read only while the
  // pending level is seen high and the ring is out of reset. A tile start
  // waits while a commit is open on the ring side, so that a commit that
  // waits behind the reload after a core reset, or behind an earlier
  // commit, still reaches the next tile.
  wire request   = copy_req & ~copy_done_q;
  wire can_copy  = rst_n & pending_seen & ring_running & ~ack_q;
  wire take      = can_copy & (reload_q | request);
  wire skip      = request & ~reload_q & ~ack_q & ~can_copy & ~(open_seen & ring_running);

  // Keep the acknowledge through a core reset and clear it with the ring
  // reset instead. A handshake in flight then completes, and the core never
  // takes a pending level that the ring has already withdrawn.
  always @(posedge clk) begin
    if (!ring_running)
      ack_q <= 1'b0;
    else if (take)
      ack_q <= 1'b1;
    else if (~pending_seen)
      ack_q <= 1'b0;
  end

  // Request a reload after every core reset
  always @(posedge clk) begin
    if (!rst_n)
      reload_q <= 1'b1;
    else if (take)
      reload_q <= 1'b0;
  end

  // Step through shadow load and product, then report the copy
  always @(posedge clk) begin
    if (!rst_n) begin
      load_q         <= 1'b0;
      load_request_q <= 1'b0;
      sum_q          <= 1'b0;
      sum_request_q  <= 1'b0;
      copy_done_q    <= 1'b0;
    end else begin
      load_q         <= take;
      load_request_q <= take & request;
      sum_q          <= load_q;
      sum_request_q  <= load_request_q;
      copy_done_q    <= (sum_q & sum_request_q) | skip;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else if (sum_q)
      ready_q <= 1'b1;
  end

  // Copy the holding bank into the shadows
  always @(posedge clk) begin
    if (take) begin
      shadow_lambda_q     <= hold_lambda_q;
      shadow_qstep_q      <= hold_qstep_q;
      shadow_qrecip_q     <= hold_qrecip_q;
      shadow_lane_en_q    <= {hold_lane_en_q, 1'b1};
      shadow_tile_cells_q <= hold_tile_cells_q;
    end
  end

  // Fold the inverse row pass into the dequantizer step. The product
  // qstep * 5793 is formed as (qstep * 11 << 9) + qstep * 161 over two
  // cycles to keep the adders short.
  always @(posedge clk) begin
    if (load_q) begin
      dq4_upper_q <= {4'd0, shadow_qstep_q} * 15'd11;
      dq4_lower_q <= {8'd0, shadow_qstep_q} * 19'd161;
    end
  end

  always @(posedge clk)
    if (sum_q)
      shadow_dq4_q <= {dq4_upper_q, 9'd0} + {5'd0, dq4_lower_q};

  // Count invalid vectors, shown one step a cycle so that the Gray code
  // moves by one bit at most
  wire       invalid_add  = stat_invalid_inc != 2'd0;
  wire       invalid_step = invalid_shown_q != invalid_total_q;
  wire [7:0] invalid_sum  = invalid_total_q + {6'd0, stat_invalid_inc};
  wire [7:0] invalid_next = invalid_shown_q + 8'd1;

  always @(posedge clk)
    if (!rst_n | invalid_add)
      invalid_total_q <= rst_n ? invalid_sum : 8'd0;

  always @(posedge clk) begin
    if (!rst_n | invalid_step) begin
      invalid_shown_q <= rst_n ? invalid_next : 8'd0;
      invalid_gray_q  <= rst_n ? invalid_next ^ (invalid_next >> 1) : 8'd0;
    end
  end

  // Count decided blocks
  wire [7:0] block_next = block_count_q + 8'd1;

  always @(posedge clk) begin
    if (!rst_n | stat_block_inc) begin
      block_count_q <= rst_n ? block_next : 8'd0;
      block_gray_q  <= rst_n ? block_next ^ (block_next >> 1) : 8'd0;
    end
  end

  assign copy_done      = copy_done_q;
  assign core_ready     = ready_q;
  assign cfg_lambda     = shadow_lambda_q;
  assign cfg_qstep      = shadow_qstep_q;
  assign cfg_qrecip     = shadow_qrecip_q;
  assign cfg_dq4        = shadow_dq4_q;
  assign cfg_lane_en    = shadow_lane_en_q;
  assign cfg_tile_cells = shadow_tile_cells_q;

endmodule
