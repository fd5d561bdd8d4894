// Denim-SCI top-level testbench

`timescale 1ns/1ps

module denim_sci_tb;

  localparam int MAX_TILES = 16;
  localparam int MAX_CAND = 8192;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_LEVELS = 32768;
  localparam int MAX_CDF = 512;
  localparam int STALL_CYCLES = 10000;
  localparam int TILE_GUARD_CYCLES = 600;
  localparam int DRAIN_CYCLES = 400;
  localparam int HOLD_CYCLES = 200;
  localparam int RING_TIMEOUT = 1000;
  localparam int IDLE_CYCLES = 400;
  localparam int WAKE_CELL = 10;
  localparam int RESET_SETTLE_CYCLES = 40;
  localparam real COMMIT_GAP_NS = 40.0;
  localparam real COMMIT_LEAD_NS = 160.0;
  localparam int COMMIT_STEPS = 5;

  localparam int DEC = 0;
  localparam int REC = 1;
  localparam int LVL = 2;

  localparam real RING_PHASE_NS = 3.217;
  localparam real RING_HALF_NS = 5.0;
  localparam real RING_DRIVE_NS = 1.0;
  localparam real RING_CONTROL_NS = 0.5;

  // Clocks and resets
  real period_ns = 0.889;
  real clk_high_ns = 0.444;
  real clk_low_ns = 0.445;
  real drive_ns = 0.05;
  real control_ns = 0.02;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  longint cycle = 0;
  real core_edge_ns = 0.0;

  // Ports
  logic          ibc_cand_valid = 1'b0;
  wire           ibc_cand_ready;
  logic [63:0]   ibc_cand_data = '0;
  wire           ibc_dec_valid;
  logic          ibc_dec_ready = 1'b1;
  wire  [15:0]   ibc_dec_data;
  logic          src_valid = 1'b0;
  wire           src_ready;
  logic [63:0]   src_data = '0;
  logic          ref_valid = 1'b0;
  wire           ref_ready;
  logic [255:0]  ref_data = '0;
  logic [7:0]    ref_addr = '0;
  wire           rec_valid;
  logic          rec_ready = 1'b1;
  wire  [63:0]   rec_data;
  wire           lvl_valid;
  logic          lvl_ready = 1'b1;
  wire  [63:0]   lvl_data;
  logic          cdf_valid = 1'b0;
  wire           cdf_ready;
  logic [63:0]   cdf_data = '0;
  logic [7:0]    cdf_addr = '0;
  logic          cdf_last = 1'b0;
  logic          ring_in_valid = 1'b0;
  wire           ring_in_ready;
  logic [7:0]    ring_in_data = '0;
  wire           ring_out_valid;
  logic          ring_out_ready = 1'b1;
  wire  [7:0]    ring_out_data;
  wire  [15:0]   scan_out;

  denim_sci dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .ibc_cand_valid (ibc_cand_valid),
    .ibc_cand_ready (ibc_cand_ready),
    .ibc_cand_data  (ibc_cand_data),
    .ibc_dec_valid  (ibc_dec_valid),
    .ibc_dec_ready  (ibc_dec_ready),
    .ibc_dec_data   (ibc_dec_data),
    .src_valid      (src_valid),
    .src_ready      (src_ready),
    .src_data       (src_data),
    .ref_valid      (ref_valid),
    .ref_ready      (ref_ready),
    .ref_data       (ref_data),
    .ref_addr       (ref_addr),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .lvl_valid      (lvl_valid),
    .lvl_ready      (lvl_ready),
    .lvl_data       (lvl_data),
    .cdf_valid      (cdf_valid),
    .cdf_ready      (cdf_ready),
    .cdf_data       (cdf_data),
    .cdf_addr       (cdf_addr),
    .cdf_last       (cdf_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

  // Run options
  string test_name = "workload";
  string case_name = "";
  bit opt_idle = 1'b0;
  bit opt_figure = 1'b0;
  bit opt_half_rate = 1'b0;
  bit opt_random_ready = 1'b0;
  bit opt_ref_jit = 1'b0;
  bit opt_staged = 1'b0;
  bit opt_rec_hold = 1'b0;
  bit opt_core_reset = 1'b0;
  bit opt_ring_reset = 1'b0;
  bit opt_ring_random = 1'b0;
  bit opt_wake = 1'b0;
  int gap_cand = 0;
  int gap_src = 0;
  int gap_ref = 0;
  int gap_cdf = 0;
  int gap_ring = 0;
  logic [31:0] rng_state = 32'h1F2E3D4C;

  // Case data
  logic [31:0]  counts_mem [0:7];
  logic [63:0]  config_mem [0:MAX_TILES-1];
  logic [31:0]  tiles_mem  [0:MAX_TILES-1];
  logic [63:0]  cand_mem   [0:MAX_CAND-1];
  logic [63:0]  src_mem    [0:MAX_BEATS-1];
  logic [263:0] ref_mem    [0:MAX_BEATS-1];
  logic [72:0]  cdf_mem    [0:MAX_CDF-1];
  logic [15:0]  exp_dec    [0:MAX_CAND-1];
  logic [63:0]  exp_rec    [0:MAX_BEATS-1];
  logic [63:0]  exp_lvl    [0:MAX_LEVELS-1];

  int n_cand = 0;
  int n_src = 0;
  int n_ref = 0;
  int n_cdf = 0;
  int n_dec = 0;
  int n_rec = 0;
  int n_lvl = 0;
  int n_tiles = 0;
  int total_cells = 0;
  int invalid_vectors = 0;

  // Per tile and per block
  int tile_width   [0:MAX_TILES];
  int tile_cells   [0:MAX_TILES];
  int tile_cand_lo [0:MAX_TILES];
  int tile_beat_lo [0:MAX_TILES];
  int tile_lvl_lo  [0:MAX_TILES];
  int tile_cdf_lo  [0:MAX_TILES];
  int cand_tile    [0:MAX_CAND-1];
  bit cand_size8   [0:MAX_CAND-1];

  // Tile gating
  bit gate_open [0:MAX_TILES-1];
  real commit_ns [0:MAX_TILES-1];
  bit tile_started [0:MAX_TILES-1];
  bit ref_released [0:MAX_TILES-1];

  // Input streams
  int cand_next = 0;
  int src_next = 0;
  int ref_next = 0;
  int cdf_next = 0;
  longint cand_due = 0;
  longint src_due = 0;
  bit cand_sent = 1'b0;
  bit src_sent = 1'b0;
  bit ref_sent = 1'b0;
  bit cdf_sent = 1'b0;
  bit inputs_hold = 1'b1;
  real tile_first_ns = 0.0;

  // Output streams
  int out_next [0:2];
  int out_total [0:2];
  bit out_waiting [0:2];
  logic [63:0] out_held [0:2];
  int out_errors [0:2];
  string out_first_error [0:2];
  longint rec_first_cycle = -1;
  longint rec_last_cycle = -1;
  longint last_y4_cycle = -1000;
  bit rec_hold = 1'b0;
  bit lvl_hold = 1'b0;
  bit idle_armed = 1'b0;
  logic [63:0] idle_data [0:2];
  int reset_edges = 0;
  bit drain_mode = 1'b0;

  // Reset and progress state
  bit ready_quiet = 1'b0;
  bit out_quiet = 1'b0;
  bit ring_quiet = 1'b0;
  bit core_in_reset = 1'b1;
  bit ring_in_reset = 1'b1;
  bit quiet_reported = 1'b0;
  bit ring_quiet_reported = 1'b0;
  bit core_ready_seen = 1'b0;
  bit run_active = 1'b0;
  bit ring_program_done = 1'b0;
  bit core_reset_done = 1'b0;
  bit restart_untiled = 1'b0;
  longint release_cycle = 0;
  real release_ns = 0.0;
  int errors_at_rewind = 0;
  longint start_cycle = 0;
  longint last_progress_cycle = 0;
  longint cycle_limit = 0;
  int prefix_beats [0:2];

  // Pauses of the wake-up run
  bit pause_on = 1'b0;
  int pause_cand = 0;
  int pause_src = 0;
  int pause_ref = 0;

  // Failure log
  int error_count = 0;
  string first_error = "";
  bit finished = 1'b0;

  // Ring traffic
  typedef struct packed {
    logic [31:0] id;
    logic [7:0]  header;
    logic [7:0]  address;
    logic [7:0]  data;
    logic        replace;
    logic        check;
    logic [7:0]  value;
  } ring_expect_t;

  logic [7:0] ring_tx_byte [$];
  int ring_tx_id [$];
  int ring_tx_pos [$];
  ring_expect_t ring_expect_q [$];
  int ring_rx_pos = 0;
  int ring_next_id = 0;
  bit ring_done [int];
  bit ring_lost [int];
  logic [7:0] ring_result [int];
  real ring_entered_ns [int];
  int ring_entered_offset [int];
  bit ring_hold = 1'b1;
  bit ring_sent = 1'b0;
  bit ring_out_waiting = 1'b0;
  logic [7:0] ring_out_held = '0;
  int ring_writes = 0;
  logic [7:0] stage_model [0:8];
  bit offset_hit [0:23];
  int offsets_covered = 0;

  // Messages
  function automatic string stamp();
    return $sformatf("[%10.3f ns]", $realtime);
  endfunction

  // Print nothing once the verdict is out, so that it stays the last line
  function automatic void note(string message);
    if (!finished)
      $display("%s %s", stamp(), message);
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 30)
      $display("%s ERROR %s", stamp(), message);
  endfunction

  function automatic string stream_name(int stream);
    case (stream)
      DEC: return "dec";
      REC: return "rec";
      default: return "lvl";
    endcase
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    for (int stream = 0; stream < 3; stream++) begin
      $display("%s %s: %0d of %0d beats, %0d mismatches%s", stamp(), stream_name(stream),
               out_next[stream], out_total[stream], out_errors[stream],
               out_errors[stream] > 0 ? {", first: ", out_first_error[stream]} : "");
    end
    $display("%s inputs taken: cand %0d/%0d, src %0d/%0d, ref %0d/%0d, cdf %0d/%0d", stamp(),
             cand_next, n_cand, src_next, n_src, ref_next, n_ref, cdf_next, n_cdf);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  task automatic fatal(string message);
    fail(message);
    finish_run();
  endtask

  // Random numbers
  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // Case files
  function automatic int count_lines(string path);
    int handle;
    int lines;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    lines = 0;
    while ($fgets(text, handle) > 0) begin
      if (text.len() > 1)
        lines++;
    end
    $fclose(handle);
    return lines;
  endfunction

  function automatic bit check_file(string dir, string file, int expected);
    int lines;
    lines = count_lines({dir, file});
    if (lines < 0) begin
      fail($sformatf("missing case file %s%s", dir, file));
      return 1'b0;
    end
    if (expected >= 0 && lines != expected) begin
      fail($sformatf("case file %s%s has %0d lines, counts.hex gives %0d", dir, file, lines, expected));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit vector_valid(int x, int y, int size, int cell_row, int cell_col, int width,
                                      logic [7:0] dx, logic [7:0] dy);
    int top;
    int bottom;
    int left;
    int right;
    int rx;
    int ry;
    top = 8 * cell_row - 32;
    if (top < 0)
      top = 0;
    bottom = 8 * cell_row - 1;
    left = 8 * cell_col - 24;
    if (left < 0)
      left = 0;
    right = 8 * cell_col + 39;
    if (right > 8 * width - 1)
      right = 8 * width - 1;
    rx = x + $signed(dx);
    ry = y + $signed(dy);
    return ry >= top && ry + size - 1 <= bottom && rx >= left && rx + size - 1 <= right;
  endfunction

  task automatic load_case(string name);
    string dir;
    int index;
    int cells_before;
    int beats;
    int blocks;
    int cell_row;
    int cell_col;
    int block;
    int x;
    int y;
    int size;
    bit split;
    logic [63:0] beat;

    dir = {"tests/cases/", name, "/"};
    note({"loading case ", dir});
    if (!check_file(dir, "counts.hex", 8))
      return;
    $readmemh({dir, "counts.hex"}, counts_mem);
    n_cand = counts_mem[0];
    n_src = counts_mem[1];
    n_ref = counts_mem[2];
    n_cdf = counts_mem[3];
    n_dec = counts_mem[4];
    n_rec = counts_mem[5];
    n_lvl = counts_mem[6];
    n_tiles = counts_mem[7];
    if (n_tiles < 1 || n_tiles > MAX_TILES || n_cand > MAX_CAND || n_dec > MAX_CAND || n_src > MAX_BEATS
        || n_ref > MAX_BEATS || n_rec > MAX_BEATS || n_lvl > MAX_LEVELS || n_cdf > MAX_CDF) begin
      fail($sformatf("case %s exceeds the bench's array sizes", name));
      return;
    end

    // Read every stream
    if (!check_file(dir, "config.hex", n_tiles) || !check_file(dir, "tiles.hex", n_tiles)
        || !check_file(dir, "cand.hex", n_cand) || !check_file(dir, "src.hex", n_src)
        || !check_file(dir, "ref.hex", n_ref) || !check_file(dir, "cdf.hex", n_cdf)
        || !check_file(dir, "exp_dec.hex", n_dec) || !check_file(dir, "exp_rec.hex", n_rec)
        || !check_file(dir, "exp_lvl.hex", n_lvl))
      return;
    $readmemh({dir, "config.hex"}, config_mem);
    $readmemh({dir, "tiles.hex"}, tiles_mem);
    $readmemh({dir, "cand.hex"}, cand_mem);
    $readmemh({dir, "src.hex"}, src_mem);
    $readmemh({dir, "ref.hex"}, ref_mem);
    $readmemh({dir, "cdf.hex"}, cdf_mem);
    $readmemh({dir, "exp_dec.hex"}, exp_dec);
    $readmemh({dir, "exp_rec.hex"}, exp_rec);
    $readmemh({dir, "exp_lvl.hex"}, exp_lvl);

    // Walk the cells of every tile
    index = 0;
    cells_before = 0;
    invalid_vectors = 0;
    for (int tile = 0; tile < n_tiles; tile++) begin
      tile_width[tile] = int'(config_mem[tile][60:52]);
      tile_cells[tile] = int'(tiles_mem[tile][15:0]);
      beats = int'(tiles_mem[tile][31:16]);
      tile_cand_lo[tile] = index;
      tile_beat_lo[tile] = 24 * cells_before;
      tile_lvl_lo[tile] = 48 * cells_before;
      tile_cdf_lo[tile] = 32 * tile;
      if (tile_width[tile] < 4 || tile_cells[tile] % tile_width[tile] != 0) begin
        fail($sformatf("tile %0d of %0d cells does not hold whole rows of %0d cells", tile,
                       tile_cells[tile], tile_width[tile]));
        return;
      end
      for (int cell_index = 0; cell_index < tile_cells[tile]; cell_index++) begin
        if (index >= n_cand) begin
          fail($sformatf("cand.hex ends inside tile %0d", tile));
          return;
        end
        beat = cand_mem[index];
        split = beat[1];
        if (beat[0] != (cell_index == 0) || beat[3:2] != 2'd0) begin
          fail($sformatf("candidate beat %0d opens cell %0d of tile %0d with tile bit %0d, plane %0d",
                         index, cell_index, tile, beat[0], beat[3:2]));
          return;
        end
        blocks = split ? 12 : 3;
        cell_row = cell_index / tile_width[tile];
        cell_col = cell_index % tile_width[tile];
        for (int k = 0; k < blocks; k++) begin
          if (index + k >= n_cand) begin
            fail($sformatf("cand.hex ends inside cell %0d of tile %0d", cell_index, tile));
            return;
          end
          cand_tile[index + k] = tile;
          cand_size8[index + k] = !split;
          block = split ? k / 3 : 0;
          size = split ? 4 : 8;
          x = 8 * cell_col + (split ? 4 * (block % 2) : 0);
          y = 8 * cell_row + (split ? 4 * (block / 2) : 0);
          beat = cand_mem[index + k];
          if (!vector_valid(x, y, size, cell_row, cell_col, tile_width[tile], beat[15:8], beat[23:16]))
            invalid_vectors++;
          if (!vector_valid(x, y, size, cell_row, cell_col, tile_width[tile], beat[31:24], beat[39:32]))
            invalid_vectors++;
        end
        index += blocks;
      end
      if (index - tile_cand_lo[tile] != beats) begin
        fail($sformatf("tile %0d holds %0d candidate beats, tiles.hex gives %0d", tile,
                       index - tile_cand_lo[tile], beats));
        return;
      end
      cells_before += tile_cells[tile];
    end
    total_cells = cells_before;
    tile_cand_lo[n_tiles] = index;
    tile_beat_lo[n_tiles] = 24 * cells_before;
    tile_lvl_lo[n_tiles] = 48 * cells_before;
    tile_cdf_lo[n_tiles] = 32 * n_tiles;
    tile_width[n_tiles] = 0;
    tile_cells[n_tiles] = 0;

    // Cross-check the counts
    if (index != n_cand || n_dec != n_cand || n_src != 24 * total_cells || n_rec != n_src
        || n_ref != 24 * total_cells || n_lvl != 48 * total_cells || n_cdf != 32 * n_tiles) begin
      fail($sformatf("counts.hex disagrees with the case's %0d tiles of %0d cells and %0d blocks",
                     n_tiles, total_cells, index));
      return;
    end

    // Check the CDF banks and the fetch order
    for (int word = 0; word < n_cdf; word++) begin
      if (int'(cdf_mem[word][71:64]) != word % 32 || cdf_mem[word][72] != (word % 32 == 31)) begin
        fail($sformatf("CDF beat %0d has address %0d and last %0d", word, cdf_mem[word][71:64],
                       cdf_mem[word][72]));
        return;
      end
    end
    for (int tile = 0; tile < n_tiles; tile++) begin
      for (int b = 0; b < 24 * tile_cells[tile]; b++) begin
        int column;
        int address;
        column = b / 24;
        address = 80 * ((b % 24) / 8) + 10 * (b % 8) + column % 10;
        if (int'(ref_mem[tile_beat_lo[tile] + b][263:256]) != address) begin
          fail($sformatf("reference beat %0d has address %0d where the fetch order gives %0d",
                         tile_beat_lo[tile] + b, ref_mem[tile_beat_lo[tile] + b][263:256], address));
          return;
        end
      end
    end

    for (int tile = 0; tile < n_tiles; tile++) begin
      note($sformatf("tile %0d: %0d cells, %0d wide, %0d blocks, lambda %0d, qstep %0d, qrecip %0d, lanes %04b",
                     tile, tile_cells[tile], tile_width[tile], tile_cand_lo[tile + 1] - tile_cand_lo[tile],
                     config_mem[tile][15:0], config_mem[tile][26:16], config_mem[tile][47:32],
                     config_mem[tile][51:48]));
    end
    note($sformatf("case %s: %0d blocks, %0d rec beats, %0d lvl beats, %0d reference beats, %0d invalid vectors",
                   name, n_cand, n_rec, n_lvl, n_ref, invalid_vectors));
  endtask

  function automatic int tile_of_beat(int index);
    for (int tile = 0; tile < n_tiles; tile++) begin
      if (index < tile_beat_lo[tile + 1])
        return tile;
    end
    return n_tiles - 1;
  endfunction

  function automatic int tile_of_stream(int stream, int index);
    for (int tile = 0; tile < n_tiles; tile++) begin
      if (stream == DEC && index < tile_cand_lo[tile + 1])
        return tile;
      if (stream == REC && index < tile_beat_lo[tile + 1])
        return tile;
      if (stream == LVL && index < tile_lvl_lo[tile + 1])
        return tile;
    end
    return n_tiles - 1;
  endfunction

  // Input pacing
  function automatic bit cand_allowed(int index);
    int tile;
    if (index >= n_cand)
      return 1'b0;
    tile = cand_tile[index];
    if (!gate_open[tile])
      return 1'b0;
    if (pause_on && index >= pause_cand)
      return 1'b0;
    if (index == tile_cand_lo[tile] && $realtime < commit_ns[tile] + 40.0)
      return 1'b0;
    if (opt_half_rate && cycle < cand_due)
      return 1'b0;
    if (gap_cand > 0 && chance(gap_cand))
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit src_allowed(int index);
    if (index >= n_src)
      return 1'b0;
    if (!gate_open[tile_of_beat(index)])
      return 1'b0;
    if (pause_on && index >= pause_src)
      return 1'b0;
    if (opt_half_rate && cycle < src_due)
      return 1'b0;
    if (gap_src > 0 && chance(gap_src))
      return 1'b0;
    return 1'b1;
  endfunction

  // A later tile's fetch waits for its tile start, because the fetch restarts at cell row 0 there.
  function automatic bit ref_allowed(int index);
    int tile;
    int beat;
    int width;
    int column;
    int first_cell;
    if (index >= n_ref)
      return 1'b0;
    tile = tile_of_beat(index);
    if (!gate_open[tile])
      return 1'b0;
    if (tile > 0 && !ref_released[tile])
      return 1'b0;
    if (pause_on && index >= pause_ref)
      return 1'b0;
    if (opt_ref_jit) begin
      beat = index - tile_beat_lo[tile];
      width = tile_width[tile];
      column = (beat / 24) % width;
      first_cell = (beat / (24 * width)) * width + (column > 4 ? column - 4 : 0);
      if (out_next[REC] < tile_beat_lo[tile] + 24 * first_cell)
        return 1'b0;
    end
    if (gap_ref > 0 && chance(gap_ref))
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit cdf_allowed(int index);
    if (index >= n_cdf)
      return 1'b0;
    if (gap_cdf > 0 && chance(gap_cdf))
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit output_ready(int stream);
    if (drain_mode)
      return 1'b1;
    if (stream == REC && rec_hold)
      return 1'b0;
    if (stream == LVL && lvl_hold)
      return 1'b0;
    if (opt_random_ready)
      return chance(60);
    return 1'b1;
  endfunction

  // Output checks
  function automatic logic [63:0] expected_beat(int stream, int index);
    case (stream)
      DEC: return {48'd0, exp_dec[index]};
      REC: return exp_rec[index];
      default: return exp_lvl[index];
    endcase
  endfunction

  function automatic void observe_output(int stream, bit valid, bit ready, logic [63:0] data);
    int index;
    logic [63:0] expected;
    string message;

    // Check valid/ready protocol
    if (out_waiting[stream]) begin
      if (!valid)
        fail($sformatf("%s valid fell before beat %0d was taken", stream_name(stream), out_next[stream]));
      else if (data !== out_held[stream])
        fail($sformatf("%s data changed from %016h to %016h while waiting", stream_name(stream),
                       out_held[stream], data));
    end
    out_waiting[stream] = valid && !ready;
    out_held[stream] = data;
    if (!(valid && ready))
      return;

    // Compare the beat
    index = out_next[stream];
    last_progress_cycle = cycle;
    if (index >= out_total[stream]) begin
      fail($sformatf("%s extra beat %0d: %016h", stream_name(stream), index, data));
      out_next[stream]++;
      return;
    end
    expected = expected_beat(stream, index);
    if (data !== expected) begin
      if (stream == DEC)
        message = $sformatf("dec beat %0d (tile %0d): got %04h, expected %04h", index,
                            tile_of_stream(stream, index), data[15:0], expected[15:0]);
      else
        message = $sformatf("%s beat %0d (tile %0d): got %016h, expected %016h", stream_name(stream),
                            index, tile_of_stream(stream, index), data, expected);
      if (out_errors[stream] == 0)
        out_first_error[stream] = message;
      out_errors[stream]++;
      if (out_errors[stream] <= 5)
        fail(message);
      else
        error_count++;
    end
    if (stream == DEC && data[5:4] == 2'd0 && data[6])
      last_y4_cycle = cycle;
    if (stream == REC) begin
      if (rec_first_cycle < 0)
        rec_first_cycle = cycle;
      rec_last_cycle = cycle;
      if (out_total[REC] >= 4 && (index + 1) % (out_total[REC] / 4) == 0)
        note($sformatf("rec %0d of %0d beats, dec %0d, lvl %0d", index + 1, out_total[REC], out_next[DEC],
                       out_next[LVL]));
    end
    out_next[stream]++;
  endfunction

  // An output register loads data only with a beat. The reset's first edge may still load a beat
  // in flight as it clears valid, so the sample that shows that edge is not judged.
  function automatic void check_idle_data(int stream, bit valid, logic [63:0] data);
    if (idle_armed && !valid && reset_edges != 2 && data !== idle_data[stream])
      fail($sformatf("%s data changed from %016h to %016h with valid low%s", stream_name(stream),
                     idle_data[stream], data, core_in_reset ? " during reset" : ""));
    idle_data[stream] = data;
  endfunction

  // Core clock edge
  function automatic void sample_core();
    bit any_ready;
    bit any_valid;

    cand_sent = ibc_cand_valid && ibc_cand_ready;
    src_sent = src_valid && src_ready;
    ref_sent = ref_valid && ref_ready;
    cdf_sent = cdf_valid && cdf_ready;
    if (cand_sent) begin
      if (cand_next == tile_cand_lo[cand_tile[cand_next]])
        tile_first_ns = $realtime;
      if (opt_half_rate)
        cand_due = cycle + (cand_size8[cand_next] ? 64 : 16);
      cand_next++;
    end
    if (src_sent) begin
      if (opt_half_rate)
        src_due = cycle + 8;
      src_next++;
    end
    if (ref_sent)
      ref_next++;
    if (cdf_sent)
      cdf_next++;
    if (cand_sent || src_sent || ref_sent || cdf_sent)
      last_progress_cycle = cycle;

    // Reset checks
    any_ready = ibc_cand_ready || src_ready || ref_ready || cdf_ready;
    any_valid = ibc_dec_valid || rec_valid || lvl_valid;
    if (!core_in_reset && any_ready)
      core_ready_seen = 1'b1;
    if (ready_quiet && any_ready && !quiet_reported) begin
      fail($sformatf("core ready high during or right after reset: cand %0d src %0d ref %0d cdf %0d",
                     ibc_cand_ready, src_ready, ref_ready, cdf_ready));
      quiet_reported = 1'b1;
    end
    if (out_quiet && any_valid && !quiet_reported) begin
      fail($sformatf("output valid during reset: dec %0d rec %0d lvl %0d", ibc_dec_valid, rec_valid,
                     lvl_valid));
      quiet_reported = 1'b1;
    end

    // Check idle outputs, in reset too
    reset_edges = rst_n ? 0 : reset_edges + 1;
    check_idle_data(DEC, ibc_dec_valid, {48'd0, ibc_dec_data});
    check_idle_data(REC, rec_valid, rec_data);
    check_idle_data(LVL, lvl_valid, lvl_data);
    idle_armed = 1'b1;

    // Judge no output beat while the core is in reset
    if (core_in_reset)
      return;
    observe_output(DEC, ibc_dec_valid, ibc_dec_ready, {48'd0, ibc_dec_data});
    observe_output(REC, rec_valid, rec_ready, rec_data);
    observe_output(LVL, lvl_valid, lvl_ready, lvl_data);
  endfunction

  function automatic void drive_core();
    if (inputs_hold) begin
      ibc_cand_valid = 1'b0;
      src_valid = 1'b0;
      ref_valid = 1'b0;
      cdf_valid = 1'b0;
    end else begin
      if (!ibc_cand_valid || cand_sent) begin
        ibc_cand_valid = cand_allowed(cand_next);
        if (ibc_cand_valid)
          ibc_cand_data = cand_mem[cand_next];
        if (ibc_cand_valid && restart_untiled && cand_next == 0)
          ibc_cand_data[0] = 1'b0;
      end
      if (!src_valid || src_sent) begin
        src_valid = src_allowed(src_next);
        if (src_valid)
          src_data = src_mem[src_next];
      end
      if (!ref_valid || ref_sent) begin
        ref_valid = ref_allowed(ref_next);
        if (ref_valid)
          {ref_addr, ref_data} = ref_mem[ref_next];
      end
      if (!cdf_valid || cdf_sent) begin
        cdf_valid = cdf_allowed(cdf_next);
        if (cdf_valid)
          {cdf_last, cdf_addr, cdf_data} = cdf_mem[cdf_next];
      end
    end
    ibc_dec_ready = output_ready(DEC);
    rec_ready = output_ready(REC);
    lvl_ready = output_ready(LVL);
  endfunction

  // Ring clock edge
  function automatic void sample_ring();
    ring_expect_t expected;
    int id;

    ring_sent = ring_in_valid && ring_in_ready;
    if (ring_sent) begin
      if (ring_tx_byte.size() == 0) begin
        fail("ring byte taken with nothing queued");
      end else begin
        id = ring_tx_id[0];
        if (ring_tx_pos[0] == 2) begin
          ring_entered_ns[id] = $realtime;
          ring_entered_offset[id] = int'(cycle - last_y4_cycle);
        end
        void'(ring_tx_byte.pop_front());
        void'(ring_tx_id.pop_front());
        void'(ring_tx_pos.pop_front());
      end
    end

    // Reset checks
    if (ring_quiet && (ring_in_ready || ring_out_valid) && !ring_quiet_reported) begin
      fail($sformatf("ring_in_ready %0d or ring_out_valid %0d high during ring reset", ring_in_ready,
                     ring_out_valid));
      ring_quiet_reported = 1'b1;
    end

    // Check valid/ready protocol
    if (ring_in_reset)
      return;
    if (ring_out_waiting) begin
      if (!ring_out_valid)
        fail("ring_out_valid fell before its byte was taken");
      else if (ring_out_data !== ring_out_held)
        fail($sformatf("ring_out_data changed from %02h to %02h while waiting", ring_out_held, ring_out_data));
    end
    ring_out_waiting = ring_out_valid && !ring_out_ready;
    ring_out_held = ring_out_data;
    if (!(ring_out_valid && ring_out_ready))
      return;

    // Compare the byte with the packet it belongs to
    if (ring_expect_q.size() == 0) begin
      fail($sformatf("ring byte %02h with no packet outstanding", ring_out_data));
      return;
    end
    expected = ring_expect_q[0];
    id = int'(expected.id);
    case (ring_rx_pos)
      0: if (ring_out_data !== expected.header)
           fail($sformatf("ring packet %0d header %02h, expected %02h", id, ring_out_data, expected.header));
      1: if (ring_out_data !== expected.address)
           fail($sformatf("ring packet %0d address %02h, expected %02h", id, ring_out_data, expected.address));
      default: begin
        if (expected.replace) begin
          ring_result[id] = ring_out_data;
          if (expected.check && ring_out_data !== expected.value)
            fail($sformatf("register %02h read %02h, expected %02h", expected.address, ring_out_data,
                           expected.value));
        end else if (ring_out_data !== expected.data) begin
          fail($sformatf("ring packet %0d data %02h, expected %02h", id, ring_out_data, expected.data));
        end
        ring_done[id] = 1'b1;
        void'(ring_expect_q.pop_front());
      end
    endcase
    ring_rx_pos = (ring_rx_pos + 1) % 3;
  endfunction

  function automatic void drive_ring();
    if (ring_hold) begin
      ring_in_valid = 1'b0;
    end else if (!ring_in_valid || ring_sent) begin
      ring_in_valid = ring_tx_byte.size() > 0 && !(gap_ring > 0 && chance(gap_ring));
      if (ring_in_valid)
        ring_in_data = ring_tx_byte[0];
    end
    ring_out_ready = opt_ring_random && !drain_mode ? chance(70) : 1'b1;
  endfunction

  // Register model
  function automatic void model_reset();
    stage_model[0] = 8'h00;
    stage_model[1] = 8'h01;
    stage_model[2] = 8'h40;
    stage_model[3] = 8'h00;
    stage_model[4] = 8'h00;
    stage_model[5] = 8'h04;
    stage_model[6] = 8'h0F;
    stage_model[7] = 8'h10;
    stage_model[8] = 8'h00;
  endfunction

  function automatic bit model_known(int address);
    return !(address >= 8'h09 && address <= 8'h0B);
  endfunction

  function automatic logic [7:0] model_value(int address);
    case (address)
      8'h00, 8'h01, 8'h02, 8'h04, 8'h05, 8'h07: return stage_model[address];
      8'h03: return stage_model[3] & 8'h07;
      8'h06: return (stage_model[6] & 8'h0F) | 8'h01;
      8'h08: return stage_model[8] & 8'h01;
      8'h0F: return 8'h5C;
      default: return 8'h00;
    endcase
  endfunction

  // Ring packets
  function automatic int ring_queue(logic [7:0] header, logic [7:0] address, logic [7:0] data, bit check,
                                    logic [7:0] value);
    ring_expect_t expected;
    int id;
    id = ring_next_id;
    ring_next_id++;
    ring_done[id] = 1'b0;
    ring_lost[id] = 1'b0;
    expected.id = id;
    expected.header = header;
    expected.address = address;
    expected.data = data;
    expected.replace = 1'b0;
    expected.check = 1'b0;
    expected.value = 8'h00;
    if (!header[6] && header[5:0] == 6'd0) begin
      expected.header = header | 8'h40;
      if (header[7]) begin
        expected.replace = 1'b1;
        expected.check = check || model_known(address);
        expected.value = check ? value : model_value(address);
      end else begin
        ring_writes++;
        if (address <= 8'h08)
          stage_model[address] = data;
      end
    end else if (!header[6]) begin
      expected.header = header - 8'd1;
    end
    ring_expect_q.push_back(expected);
    ring_tx_byte.push_back(header);
    ring_tx_byte.push_back(address);
    ring_tx_byte.push_back(data);
    for (int pos = 0; pos < 3; pos++) begin
      ring_tx_id.push_back(id);
      ring_tx_pos.push_back(pos);
    end
    return id;
  endfunction

  function automatic void ring_flush();
    foreach (ring_expect_q[k]) begin
      ring_done[int'(ring_expect_q[k].id)] = 1'b1;
      ring_lost[int'(ring_expect_q[k].id)] = 1'b1;
    end
    ring_expect_q.delete();
    ring_tx_byte.delete();
    ring_tx_id.delete();
    ring_tx_pos.delete();
    ring_rx_pos = 0;
  endfunction

  task automatic ring_step();
    @(posedge ring_clk);
    #(RING_CONTROL_NS);
  endtask

  task automatic ring_wait(int id);
    int waited;
    waited = 0;
    while (!ring_done[id]) begin
      ring_step();
      waited++;
      if (waited > RING_TIMEOUT)
        fatal($sformatf("ring packet %0d not returned after %0d ring cycles", id, RING_TIMEOUT));
    end
  endtask

  task automatic ring_write(int address, int data);
    int id;
    id = ring_queue(8'h00, address[7:0], data[7:0], 1'b0, 8'h00);
    ring_wait(id);
  endtask

  task automatic ring_read(int address, output logic [7:0] value);
    int id;
    id = ring_queue(8'h80, address[7:0], 8'hEE, 1'b0, 8'h00);
    ring_wait(id);
    value = ring_result.exists(id) ? ring_result[id] : 8'h00;
  endtask

  task automatic ring_expect(int address, int value);
    int id;
    id = ring_queue(8'h80, address[7:0], 8'hEE, 1'b1, value[7:0]);
    ring_wait(id);
  endtask

  // Core clock steps
  task automatic core_step();
    @(posedge clk);
    #(control_ns);
  endtask

  // Reset both domains
  task automatic apply_resets();
    #(control_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    inputs_hold = 1'b1;
    ring_hold = 1'b1;
    core_in_reset = 1'b1;
    ring_in_reset = 1'b1;
    note("resets asserted");
    fork
      begin
        repeat (2) ring_step();
        ring_quiet = 1'b1;
        repeat (4) ring_step();
        ring_quiet = 1'b0;
        ring_rst_n = 1'b1;
        ring_in_reset = 1'b0;
        ring_hold = 1'b0;
      end
      begin
        repeat (2) core_step();
        ready_quiet = 1'b1;
        out_quiet = 1'b1;
        repeat (80) core_step();
      end
    join
    repeat (10) core_step();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    inputs_hold = opt_wake;
    release_cycle = cycle;
    start_cycle = cycle;
    last_progress_cycle = cycle;
    note("resets released");

    // The reset synchronizer holds the core for two more edges and the ready flops load one later
    repeat (3) core_step();
    ready_quiet = 1'b0;
    out_quiet = 1'b0;
  endtask

  task automatic wait_block_ready();
    longint start;
    start = cycle;
    while (!core_ready_seen) begin
      core_step();
      if (cycle - start > 20000)
        fatal("no core ready rose within 20000 cycles of reset release");
    end
    note($sformatf("block ready %0d cycles after the reset release", cycle - release_cycle));
  endtask

  // Tile configuration
  function automatic int queue_settings(int tile);
    logic [63:0] setting;
    setting = config_mem[tile];
    void'(ring_queue(8'h00, 8'h00, setting[7:0], 1'b0, 8'h00));
    void'(ring_queue(8'h00, 8'h01, setting[15:8], 1'b0, 8'h00));
    void'(ring_queue(8'h00, 8'h02, setting[23:16], 1'b0, 8'h00));
    void'(ring_queue(8'h00, 8'h03, {5'd0, setting[26:24]}, 1'b0, 8'h00));
    void'(ring_queue(8'h00, 8'h04, setting[39:32], 1'b0, 8'h00));
    void'(ring_queue(8'h00, 8'h05, setting[47:40], 1'b0, 8'h00));
    void'(ring_queue(8'h00, 8'h06, {4'd0, setting[51:48]}, 1'b0, 8'h00));
    void'(ring_queue(8'h00, 8'h07, setting[59:52], 1'b0, 8'h00));
    return ring_queue(8'h00, 8'h08, {7'd0, setting[60]}, 1'b0, 8'h00);
  endfunction

  task automatic program_tile(int tile);
    int id;
    void'(queue_settings(tile));
    id = ring_queue(8'h00, 8'h09, 8'h01, 1'b0, 8'h00);
    ring_wait(id);
    if (ring_lost[id]) begin
      fail($sformatf("commit of tile %0d lost", tile));
      return;
    end
    commit_ns[tile] = ring_entered_ns[id];
    note($sformatf("tile %0d committed, commit data byte entered at %0.3f ns", tile, commit_ns[tile]));
  endtask

  task automatic wait_commit_taken(int tile);
    logic [7:0] value;
    forever begin
      ring_read(8'h09, value);
      if (value[7:2] != 6'd0 || value[1])
        fail($sformatf("COMMIT read %02h while tile %0d's commit is the only one", value, tile));
      if (!value[0])
        break;
      repeat (4) ring_step();
    end
    tile_started[tile] = 1'b1;
    note($sformatf("tile %0d configuration taken by the core", tile));
  endtask

  // The end of the cost-table conversion is not visible at the ports, so a later tile's fetch
  // starts a fixed margin after the core has acknowledged that tile's configuration.
  task automatic release_references();
    for (int tile = 1; tile < n_tiles; tile++) begin
      while (!(tile_started[tile] && cdf_next >= tile_cdf_lo[tile] + 32))
        core_step();
      repeat (TILE_GUARD_CYCLES) core_step();
      ref_released[tile] = 1'b1;
      note($sformatf("tile %0d fetch released", tile));
    end
  endtask

  // Staged writes while blocks flow
  task automatic stage_during_tile(int tile);
    int writes;
    int address;
    int id;
    int offset;
    int start_beat;
    int end_beat;
    int waited;
    start_beat = tile_beat_lo[tile] + 24;
    end_beat = tile_beat_lo[tile + 1] - 24;
    while (out_next[REC] < start_beat && out_next[REC] < end_beat)
      ring_step();
    writes = 0;
    while (out_next[REC] < end_beat && writes < 64 && !(offsets_covered == 24 && writes >= 8)) begin

      // Wait for 4x4 blocks to flow, then aim the data byte at an offset not yet covered
      waited = 0;
      while (cycle - last_y4_cycle > 24 && waited < 64 && out_next[REC] < end_beat) begin
        ring_step();
        waited++;
      end
      for (int k = 0; k < 32; k++) begin
        real entry_ns;
        longint ahead;
        entry_ns = $realtime - RING_CONTROL_NS + 2.0 * RING_HALF_NS * (k + 3);
        ahead = longint'($floor((entry_ns - core_edge_ns) / period_ns));
        offset = int'((cycle + ahead - last_y4_cycle) % 24);
        if (!offset_hit[offset]) begin
          repeat (k) ring_step();
          break;
        end
      end

      address = writes % 7;
      id = ring_queue(8'h00, address[7:0], random32() & 8'hFF, 1'b0, 8'h00);
      ring_wait(id);
      offset = ring_entered_offset[id] % 24;
      if (ring_entered_offset[id] >= 0 && ring_entered_offset[id] < 48 && !offset_hit[offset]) begin
        offset_hit[offset] = 1'b1;
        offsets_covered++;
      end
      writes++;
    end
    note($sformatf("%0d staged writes during tile %0d, %0d of 24 cycle offsets covered", writes, tile,
                   offsets_covered));
  endtask

  // Ring reset while tile 1 flows
  task automatic ring_reset_sequence(int tile);
    int id;
    int running;
    while (out_next[REC] < tile_beat_lo[1] + 48 && out_next[REC] < tile_beat_lo[2])
      core_step();
    if (ring_writes % 2 == 0)
      ring_write(8'h02, random32() & 8'hFF);
    running = tile_beat_lo[2] - out_next[REC];
    note($sformatf("ring reset after %0d register writes, %0d rec beats of tile 1 outstanding", ring_writes,
                   running));
    if (running <= 0)
      fail("ring reset fell outside tile 1's traffic");

    // Leave a write packet half entered
    id = ring_queue(8'h00, 8'h04, 8'h99, 1'b0, 8'h00);
    ring_writes--;
    void'(ring_tx_byte.pop_back());
    void'(ring_tx_id.pop_back());
    void'(ring_tx_pos.pop_back());
    while (ring_tx_byte.size() > 0)
      ring_step();
    repeat (2) ring_step();

    // Pulse the ring reset
    ring_rst_n = 1'b0;
    ring_hold = 1'b1;
    ring_in_reset = 1'b1;
    ring_out_waiting = 1'b0;
    ring_flush();
    model_reset();
    repeat (2) ring_step();
    ring_quiet = 1'b1;
    repeat (5) ring_step();
    ring_quiet = 1'b0;
    ring_rst_n = 1'b1;
    ring_in_reset = 1'b0;
    ring_hold = 1'b0;
    note("ring reset released, write offered in the first ring cycle");

    // Write at once, then read every register
    ring_write(8'h00, 8'hA5);
    for (int address = 0; address <= 8'h08; address++) begin
      logic [7:0] value;
      ring_read(address, value);
    end
    ring_expect(8'h09, 8'h00);
    ring_expect(8'h0F, 8'h5C);
    note("registers read their reset values after the ring reset");
  endtask

  task automatic ring_program();
    int reset_tile;
    reset_tile = n_tiles > 2 ? 2 : n_tiles - 1;
    wait_block_ready();
    for (int tile = 0; tile < n_tiles; tile++) begin
      if (tile > 0)
        wait_commit_taken(tile - 1);
      program_tile(tile);
      if (opt_ring_reset && tile == reset_tile && tile > 0) begin
        ring_reset_sequence(tile);
        program_tile(tile);
      end
      gate_open[tile] = 1'b1;
      if (opt_staged && tile > 0)
        stage_during_tile(tile - 1);
    end
    wait_commit_taken(n_tiles - 1);
    if (opt_staged) begin
      stage_during_tile(n_tiles - 1);
      if (offsets_covered < 24)
        fail($sformatf("staged writes covered only %0d of 24 cycle offsets", offsets_covered));
    end
    ring_program_done = 1'b1;
  endtask

  // Output backpressure
  task automatic hold_rec_ready(int beat);
    while (out_next[REC] < beat)
      core_step();
    rec_hold = 1'b1;
    note($sformatf("rec_ready held low for %0d cycles at rec beat %0d", HOLD_CYCLES, out_next[REC]));
    repeat (HOLD_CYCLES) core_step();
    rec_hold = 1'b0;
  endtask

  // Core reset in mid-traffic
  task automatic core_reset_sequence();
    int id_lambda;
    int id_ident;
    while (out_next[REC] < n_rec / 2)
      core_step();

    // Keep ring packets in flight across the core reset
    id_ident = ring_queue(8'h80, 8'h0F, 8'hEE, 1'b1, 8'h5C);
    id_lambda = ring_queue(8'h80, 8'h00, 8'hEE, 1'b0, 8'h00);
    repeat (4) core_step();

    // Stall the level port on a block's last beat until the next block's first beat waits behind it
    while (!exp_lvl[out_next[LVL]][51])
      core_step();
    lvl_hold = 1'b1;
    repeat (12) core_step();
    if (!lvl_valid)
      fail("no level beat waiting when the core reset is asserted");

    inputs_hold = 1'b1;
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    quiet_reported = 1'b0;
    for (int stream = 0; stream < 3; stream++) begin
      prefix_beats[stream] = out_next[stream];
      out_waiting[stream] = 1'b0;
    end
    note($sformatf("core reset asserted after %0d dec, %0d rec, %0d lvl beats with %0d mismatches",
                   prefix_beats[DEC], prefix_beats[REC], prefix_beats[LVL],
                   out_errors[DEC] + out_errors[REC] + out_errors[LVL]));
    core_step();
    ready_quiet = 1'b1;
    out_quiet = 1'b1;
    repeat (4) core_step();
    lvl_hold = 1'b0;
    repeat (20) core_step();

    // Restart every stream from its first beat
    for (int stream = 0; stream < 3; stream++) begin
      out_next[stream] = 0;
      out_waiting[stream] = 1'b0;
    end
    rec_first_cycle = -1;
    cand_next = 0;
    src_next = 0;
    ref_next = 0;
    cdf_next = 0;
    cand_due = 0;
    src_due = 0;
    // The first cell after a core reset is a tile start whatever its tile bit says
    restart_untiled = 1'b1;
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    inputs_hold = 1'b0;
    core_ready_seen = 1'b0;
    release_cycle = cycle;
    note("core reset released, candidate and source beats offered at once, the first without its tile bit");
    repeat (3) core_step();
    ready_quiet = 1'b0;
    out_quiet = 1'b0;
    while (!core_ready_seen)
      core_step();
    note($sformatf("core ready rose %0d cycles after the reset release", cycle - release_cycle));
    ring_wait(id_ident);
    ring_wait(id_lambda);
    if (ring_lost[id_ident] || ring_lost[id_lambda])
      fail("ring packet lost across the core reset");
    core_reset_done = 1'b1;
  endtask

  function automatic bit case_complete();
    return out_next[DEC] >= n_dec && out_next[REC] >= n_rec && out_next[LVL] >= n_lvl && cand_next >= n_cand
           && src_next >= n_src && ref_next >= n_ref && cdf_next >= n_cdf && ring_program_done
           && (!opt_core_reset || core_reset_done);
  endfunction

  task automatic code_case();
    bit any_reset;
    logic [7:0] value;
    int errors_before;

    errors_before = error_count;
    load_case(case_name);
    if (error_count > errors_before) begin
      finish_run();
      return;
    end
    out_total[DEC] = n_dec;
    out_total[REC] = n_rec;
    out_total[LVL] = n_lvl;
    cycle_limit = cycle + 200000 + 40 * longint'(n_lvl);

    apply_resets();
    run_active = 1'b1;
    fork
      ring_program();
      release_references();
    join_none
    if (opt_rec_hold) begin
      fork
        hold_rec_ready(n_tiles > 1 ? (tile_beat_lo[1] + tile_beat_lo[2]) / 2 : n_rec / 2);
      join_none
    end
    if (opt_core_reset) begin
      fork
        core_reset_sequence();
      join_none
    end

    while (!case_complete())
      core_step();
    note("every expected beat received, draining");

    // Look for extra beats
    drain_mode = 1'b1;
    repeat (DRAIN_CYCLES) core_step();
    run_active = 1'b0;

    // Final register reads
    any_reset = opt_core_reset || opt_ring_reset;
    ring_expect(8'h09, 8'h00);
    ring_expect(8'h0F, 8'h5C);
    for (int address = 0; address <= 8'h08; address++)
      ring_read(address, value);
    if (!any_reset) begin
      ring_expect(8'h0B, n_dec % 256);
      ring_expect(8'h0A, invalid_vectors % 256);
    end
  endtask

  task automatic run_case();
    int rate;

    code_case();
    if (opt_figure && rec_last_cycle > rec_first_cycle) begin
      rate = int'((64'd8000 * longint'(n_rec)) / (rec_last_cycle - rec_first_cycle));
      $display("FIGURE samples_per_kcycle %0d", rate);
    end
    $display("FIGURE cycles %0d", cycle - start_cycle);
    finish_run();
  endtask

  // Wake-up run
  function automatic int cell_cand(int tile, int number);
    int index;
    index = tile_cand_lo[tile];
    for (int k = 0; k < number; k++)
      index += cand_size8[index] ? 3 : 12;
    return index;
  endfunction

  // Fetch column, counted from the tile start, of the last area column of a cell
  function automatic int area_end_column(int tile, int number);
    int width;
    int column;
    width = tile_width[tile];
    column = number % width + 4;
    if (column > width - 1)
      column = width - 1;
    return (number / width) * width + column;
  endfunction

  task automatic idle_stretch(string label);
    repeat (IDLE_CYCLES) begin
      core_step();
      if (ibc_dec_valid || rec_valid || lvl_valid)
        fail($sformatf("output valid during the idle stretch %s", label));
    end
    note($sformatf("%0d idle cycles %s, ready cand %0d src %0d ref %0d cdf %0d", IDLE_CYCLES, label,
                   ibc_cand_ready, src_ready, ref_ready, cdf_ready));
  endtask

  // Expect each offered interface to take its beat on the first edge after the inputs are let go
  task automatic check_first_cycle(string label, bit cand, bit src, bit fetch, bit cdf);
    core_step();
    if (cand && !cand_sent)
      fail($sformatf("candidate beat not taken in the first cycle %s (valid %0d ready %0d)", label,
                     ibc_cand_valid, ibc_cand_ready));
    if (src && !src_sent)
      fail($sformatf("source beat not taken in the first cycle %s (valid %0d ready %0d)", label, src_valid,
                     src_ready));
    if (fetch && !ref_sent)
      fail($sformatf("reference beat not taken in the first cycle %s (valid %0d ready %0d)", label, ref_valid,
                     ref_ready));
    if (cdf && !cdf_sent)
      fail($sformatf("CDF beat not taken in the first cycle %s (valid %0d ready %0d)", label, cdf_valid,
                     cdf_ready));
    note($sformatf("first cycle %s: taken cand %0d src %0d ref %0d cdf %0d", label, cand_sent, src_sent,
                   ref_sent, cdf_sent));
  endtask

  // Tile 0 has lanes 2 and 3 off, and tile 1 must show them in its first blocks with a valid vector
  function automatic void check_lane_case();
    int first;
    first = -1;
    for (int index = tile_cand_lo[0]; index < tile_cand_lo[1]; index++) begin
      if (exp_dec[index][3:2] != 2'd0 || exp_dec[index][1])
        fail($sformatf("case wake: block %0d of tile 0 has lane %0d or a vector enabled", index,
                       exp_dec[index][1:0]));
    end
    for (int index = tile_cand_lo[1]; index < tile_cand_lo[2] && first < 0; index++) begin
      if (exp_dec[index][3:2] != 2'd0)
        first = index;
    end
    if (first < 0 || first >= cell_cand(1, tile_width[1] + 1))
      fail("case wake: no block of tile 1's first cell with valid vectors has a vector enabled");
    else
      note($sformatf("tile 1: first block with lanes 2 and 3 in the decision is block %0d of the tile, dec %04h",
                     first - tile_cand_lo[1], exp_dec[first]));
  endfunction

  task automatic run_wake();
    int need_ref;
    int lane_wins;
    longint released;
    longint ready_cycle;
    int last;
    logic [7:0] value;

    load_case(case_name);
    if (error_count > 0) begin
      finish_run();
      return;
    end
    check_lane_case();
    out_total[DEC] = n_dec;
    out_total[REC] = n_rec;
    out_total[LVL] = n_lvl;
    cycle_limit = 200000 + 40 * longint'(n_lvl);

    // Idle after reset, then every input in one cycle
    apply_resets();
    run_active = 1'b1;
    fork
      ring_program();
      release_references();
    join_none
    while (!gate_open[0] || $realtime < commit_ns[0] + 40.0)
      core_step();
    pause_on = 1'b1;
    pause_cand = cell_cand(0, WAKE_CELL);
    pause_src = 24 * WAKE_CELL;
    pause_ref = 24 * (area_end_column(0, WAKE_CELL - 1) + 1);
    idle_stretch("after reset");
    last_progress_cycle = cycle;
    inputs_hold = 1'b0;
    check_first_cycle("after the reset idle", 1'b1, 1'b1, 1'b1, 1'b1);

    // Stop before cell WAKE_CELL with the fetch at the end of the previous cell's area
    while (out_next[DEC] < pause_cand || out_next[REC] < pause_src || out_next[LVL] < 48 * WAKE_CELL
           || ref_next < pause_ref)
      core_step();
    note($sformatf("tile 0 stopped before cell %0d, %0d reference beats taken", WAKE_CELL, ref_next));
    idle_stretch("in tile 0");
    last_progress_cycle = cycle;

    // The fetch must bring in the next cell's area while the core idles
    need_ref = 24 * (area_end_column(0, WAKE_CELL) + 1);
    pause_ref = n_ref;
    check_first_cycle("after the idle in tile 0", 1'b0, 1'b0, 1'b1, 1'b0);
    repeat (IDLE_CYCLES) core_step();
    if (ref_next < need_ref)
      fail($sformatf("the fetch stopped at reference beat %0d while the core idled, cell %0d's area ends at beat %0d",
                     ref_next, WAKE_CELL, need_ref));
    note($sformatf("%0d reference beats taken with the core idle, cell %0d's area ends at beat %0d", ref_next,
                   WAKE_CELL, need_ref));
    last_progress_cycle = cycle;
    pause_on = 1'b0;
    check_first_cycle("after the idle with the area resident", 1'b1, 1'b1, 1'b0, 1'b0);

    // Tile 1 takes lanes 2 and 3 back
    while (!case_complete())
      core_step();
    lane_wins = 0;
    for (int index = tile_cand_lo[1]; index < tile_cand_lo[2]; index++)
      lane_wins += exp_dec[index][1] ? 1 : 0;
    note($sformatf("every expected beat received, %0d blocks of tile 1 won by lanes 2 and 3", lane_wins));
    drain_mode = 1'b1;
    repeat (DRAIN_CYCLES) core_step();

    // Core reset in the middle of an idle stretch, then the last tile again
    note("core reset inside an idle stretch");
    last = n_tiles - 1;
    repeat (IDLE_CYCLES / 2) core_step();
    inputs_hold = 1'b1;
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    quiet_reported = 1'b0;
    core_step();
    ready_quiet = 1'b1;
    out_quiet = 1'b1;
    repeat (IDLE_CYCLES / 2) core_step();

    out_next[DEC] = tile_cand_lo[last];
    out_next[REC] = tile_beat_lo[last];
    out_next[LVL] = tile_lvl_lo[last];
    for (int stream = 0; stream < 3; stream++)
      out_waiting[stream] = 1'b0;
    cand_next = tile_cand_lo[last];
    src_next = tile_beat_lo[last];
    ref_next = tile_beat_lo[last];
    cdf_next = tile_cdf_lo[last];
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    inputs_hold = 1'b0;
    core_ready_seen = 1'b0;
    released = cycle;
    last_progress_cycle = cycle;
    note($sformatf("core reset released, tile %0d's first beats offered on every input at once", last));

    // Readies stay low through the release synchronizer, then rise once the copy has landed
    repeat (3) core_step();
    ready_quiet = 1'b0;
    out_quiet = 1'b0;
    ready_cycle = -1;
    while (ready_cycle < 0) begin
      core_step();
      if (ibc_cand_ready || src_ready || ref_ready || cdf_ready)
        ready_cycle = cycle;
      if (cycle - released > 20000)
        fatal("no core ready rose within 20000 cycles of the reset release");
    end
    note($sformatf("core ready rose %0d cycles after the reset release", ready_cycle - released));
    drain_mode = 1'b0;
    while (!case_complete())
      core_step();
    note($sformatf("tile %0d received again after the reset, draining", last));
    drain_mode = 1'b1;
    repeat (DRAIN_CYCLES) core_step();
    run_active = 1'b0;

    ring_expect(8'h09, 8'h00);
    ring_expect(8'h0F, 8'h5C);
    for (int address = 0; address <= 8'h08; address++)
      ring_read(address, value);
    $display("FIGURE cycles %0d", cycle - start_cycle);
    finish_run();
  endtask

  // Commits that meet a core reset
  function automatic int output_errors();
    return out_errors[DEC] + out_errors[REC] + out_errors[LVL];
  endfunction

  // Point every stream at a tile's first beat and hold its first candidate beat until its commit is known
  function automatic void rewind_tile(int tile);
    for (int other = 0; other < n_tiles; other++)
      gate_open[other] = 1'b0;
    commit_ns[tile] = 1.0e12;
    ref_released[tile] = 1'b1;
    out_next[DEC] = tile_cand_lo[tile];
    out_next[REC] = tile_beat_lo[tile];
    out_next[LVL] = tile_lvl_lo[tile];
    for (int stream = 0; stream < 3; stream++)
      out_waiting[stream] = 1'b0;
    cand_next = tile_cand_lo[tile];
    src_next = tile_beat_lo[tile];
    ref_next = tile_beat_lo[tile];
    cdf_next = tile_cdf_lo[tile];
    errors_at_rewind = output_errors();
  endfunction

  function automatic bit tile_complete(int tile);
    return out_next[DEC] >= tile_cand_lo[tile + 1] && out_next[REC] >= tile_beat_lo[tile + 1]
           && out_next[LVL] >= tile_lvl_lo[tile + 1] && cand_next >= tile_cand_lo[tile + 1]
           && src_next >= tile_beat_lo[tile + 1] && ref_next >= tile_beat_lo[tile + 1]
           && cdf_next >= tile_cdf_lo[tile + 1];
  endfunction

  task automatic wait_until(real time_ns);
    while ($realtime < time_ns)
      core_step();
  endtask

  // Give up on a stalled tile before the watchdog ends the run, since the next core reset clears it
  task automatic receive_tile(int tile, string label);
    while (!tile_complete(tile)) begin
      core_step();
      if (cycle - last_progress_cycle > STALL_CYCLES / 2) begin
        fail($sformatf("tile %0d %s stalled at dec %0d, rec %0d, lvl %0d, cand %0d of beats %0d to %0d", tile, label,
                       out_next[DEC], out_next[REC], out_next[LVL], cand_next, tile_cand_lo[tile],
                       tile_cand_lo[tile + 1]));
        break;
      end
    end
    drain_mode = 1'b1;
    repeat (DRAIN_CYCLES) core_step();
    drain_mode = 1'b0;
    note($sformatf("tile %0d %s: dec %0d of %0d, rec %0d of %0d, lvl %0d of %0d beats, %0d mismatches", tile, label,
                   out_next[DEC] - tile_cand_lo[tile], tile_cand_lo[tile + 1] - tile_cand_lo[tile],
                   out_next[REC] - tile_beat_lo[tile], tile_beat_lo[tile + 1] - tile_beat_lo[tile],
                   out_next[LVL] - tile_lvl_lo[tile], tile_lvl_lo[tile + 1] - tile_lvl_lo[tile],
                   output_errors() - errors_at_rewind));
  endtask

  task automatic assert_core_reset();
    inputs_hold = 1'b1;
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    quiet_reported = 1'b0;
    note("core reset asserted, ring running");
    core_step();
    ready_quiet = 1'b1;
    out_quiet = 1'b1;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_ready_seen = 1'b0;
    release_cycle = cycle;
    release_ns = $realtime;
    last_progress_cycle = cycle;
    note("core reset released");

    // The reset synchronizer holds the core for two more edges and the ready flops load one later
    fork
      begin
        repeat (3) core_step();
        ready_quiet = 1'b0;
        out_quiet = 1'b0;
      end
    join_none
  endtask

  // Power-up with the ring released first and the core held in reset
  task automatic power_up_core_held();
    #(control_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    inputs_hold = 1'b1;
    ring_hold = 1'b1;
    core_in_reset = 1'b1;
    ring_in_reset = 1'b1;
    note("resets asserted");
    fork
      begin
        repeat (2) ring_step();
        ring_quiet = 1'b1;
        repeat (4) ring_step();
        ring_quiet = 1'b0;
        ring_rst_n = 1'b1;
        ring_in_reset = 1'b0;
        ring_hold = 1'b0;
      end
      begin
        repeat (2) core_step();
        ready_quiet = 1'b1;
        out_quiet = 1'b1;
      end
    join
    start_cycle = cycle;
    last_progress_cycle = cycle;
    note("ring reset released, core held in reset");
  endtask

  // Stage and commit a tile's configuration with the core in reset, offer its inputs 40 ns after the
  // commit's data byte and release the core 160 ns after it
  task automatic commit_in_reset(int tile);
    int id;
    logic [7:0] value;
    repeat (RESET_SETTLE_CYCLES) core_step();
    ring_wait(queue_settings(tile));

    // The core's own reload request must not show in COMMIT
    ring_read(8'h09, value);
    if (value !== 8'h00)
      fail($sformatf("COMMIT read %02h with the core in reset before any commit, expected 00", value));
    note($sformatf("tile %0d staged with the core in reset, COMMIT read %02h", tile, value));

    id = ring_queue(8'h00, 8'h09, 8'h01, 1'b0, 8'h00);
    while (!ring_entered_ns.exists(id))
      ring_step();
    commit_ns[tile] = ring_entered_ns[id];
    gate_open[tile] = 1'b1;
    note($sformatf("tile %0d committed with the core in reset, commit data byte entered at %0.3f ns", tile,
                   commit_ns[tile]));

    // Read COMMIT back while the core is still in reset
    fork
      begin
        ring_read(8'h09, value);
        if (value !== 8'h01)
          fail($sformatf("COMMIT read %02h with the core in reset after tile %0d's commit, expected 01", value,
                         tile));
        note($sformatf("COMMIT read %02h with the core in reset", value));
      end
      begin
        wait_until(commit_ns[tile] + COMMIT_GAP_NS);
        inputs_hold = 1'b0;
        note("inputs offered with the core in reset");
      end
    join
    if (ring_lost[id])
      fail($sformatf("commit of tile %0d lost", tile));
    if ($realtime > commit_ns[tile] + COMMIT_LEAD_NS)
      fail("the COMMIT read returned after the planned core reset release");
    wait_until(commit_ns[tile] + COMMIT_LEAD_NS);
    release_core_reset();
  endtask

  // Commit a tile's configuration so that its data byte enters offset_ns after the core reset release
  task automatic commit_after_release(int tile, real offset_ns);
    int id;
    real entry_ns;
    logic [7:0] value;
    assert_core_reset();
    rewind_tile(tile);
    repeat (RESET_SETTLE_CYCLES) core_step();
    ring_wait(queue_settings(tile));

    // The data byte enters three ring edges after its packet is queued
    ring_step();
    entry_ns = $realtime - RING_CONTROL_NS + 28.0 * RING_HALF_NS;
    fork
      begin
        wait_until(entry_ns - offset_ns);
        release_core_reset();
        gate_open[tile] = 1'b1;
        inputs_hold = 1'b0;
      end
      begin
        while ($realtime - RING_CONTROL_NS + 6.0 * RING_HALF_NS < entry_ns - 1.0)
          ring_step();
        id = ring_queue(8'h00, 8'h09, 8'h01, 1'b0, 8'h00);
        while (!ring_entered_ns.exists(id))
          ring_step();
        commit_ns[tile] = ring_entered_ns[id];
      end
    join
    note($sformatf("tile %0d committed, commit data byte entered %0.3f ns after the core reset release", tile,
                   commit_ns[tile] - release_ns));
    if (commit_ns[tile] < release_ns || commit_ns[tile] > release_ns + 100.0)
      fail($sformatf("commit data byte entered %0.3f ns after the release, outside 0 to 100 ns",
                     commit_ns[tile] - release_ns));

    // The core may take the commit before the read passes, but no earlier commit is open
    ring_read(8'h09, value);
    if (value[7:1] != 7'd0)
      fail($sformatf("COMMIT read %02h after a commit made just after the core reset release", value));
    note($sformatf("COMMIT read %02h", value));
  endtask

  task automatic first_beat_taken(int tile);
    while (cand_next == tile_cand_lo[tile])
      core_step();
    note($sformatf("tile %0d's first candidate beat taken %0.1f ns after the release, %0.1f ns after the commit",
                   tile, tile_first_ns - release_ns, tile_first_ns - commit_ns[tile]));
    if (tile_first_ns < commit_ns[tile] + COMMIT_GAP_NS)
      fail($sformatf("tile %0d's first candidate beat went in less than 40 ns after its commit", tile));
  endtask

  task automatic load_commit_case();
    int errors_before;

    errors_before = error_count;
    load_case("commit");
    if (n_tiles != 2 || config_mem[0] == config_mem[1])
      fail("case commit must hold two tiles under different configurations");
    if (error_count > errors_before) begin
      finish_run();
      return;
    end
    out_total[DEC] = n_dec;
    out_total[REC] = n_rec;
    out_total[LVL] = n_lvl;
  endtask

  // Clear the stream and reset-check state before the next case is loaded into the same run
  function automatic void restart_streams(string label);
    inputs_hold = 1'b1;
    for (int stream = 0; stream < 3; stream++) begin
      out_next[stream] = 0;
      out_waiting[stream] = 1'b0;
      prefix_beats[stream] = 0;
    end
    for (int tile = 0; tile < MAX_TILES; tile++) begin
      gate_open[tile] = 1'b0;
      commit_ns[tile] = 0.0;
      tile_started[tile] = 1'b0;
      ref_released[tile] = 1'b0;
    end
    cand_next = 0;
    src_next = 0;
    ref_next = 0;
    cdf_next = 0;
    cand_due = 0;
    src_due = 0;
    rec_first_cycle = -1;
    restart_untiled = 1'b0;
    ring_program_done = 1'b0;
    core_reset_done = 1'b0;
    core_ready_seen = 1'b0;
    quiet_reported = 1'b0;
    ring_quiet_reported = 1'b0;
    drain_mode = 1'b0;
    run_active = 1'b0;
    model_reset();
    note($sformatf("%s, %0d errors so far", label, error_count));
  endfunction

  task automatic read_registers();
    logic [7:0] value;
    ring_expect(8'h09, 8'h00);
    ring_expect(8'h0F, 8'h5C);
    for (int address = 0; address <= 8'h08; address++)
      ring_read(address, value);
  endtask

  // Tile 1 is the first tile after a power-up with the ring released first
  task automatic commit_at_power_up();
    load_commit_case();
    cycle_limit = cycle + 200000 + 40 * longint'(n_lvl);
    power_up_core_held();
    run_active = 1'b1;
    rewind_tile(1);
    commit_in_reset(1);
    first_beat_taken(1);
    receive_tile(1, "after the power-up");
    run_active = 1'b0;
    read_registers();
  endtask

  // Tile 0 under its own commit, then tile 1 committed during a core reset
  task automatic commit_during_core_reset();
    load_commit_case();
    cycle_limit = cycle + 200000 + 40 * longint'(COMMIT_STEPS + 1) * longint'(n_lvl);
    apply_resets();
    run_active = 1'b1;
    rewind_tile(0);
    wait_block_ready();
    program_tile(0);
    gate_open[0] = 1'b1;
    wait_commit_taken(0);
    receive_tile(0, "before the core reset");
    ring_expect(8'h09, 8'h00);

    assert_core_reset();
    rewind_tile(1);
    commit_in_reset(1);
    first_beat_taken(1);
    receive_tile(1, "after the core reset");
  endtask

  // Code tile 0 again before each step, so that the holding bank holds its configuration at the reset
  task automatic commit_after_core_release();
    real offset_ns;
    for (int step = 0; step < COMMIT_STEPS; step++) begin
      assert_core_reset();
      rewind_tile(0);
      repeat (RESET_SETTLE_CYCLES) core_step();
      release_core_reset();
      inputs_hold = 1'b0;
      wait_block_ready();
      program_tile(0);
      gate_open[0] = 1'b1;
      receive_tile(0, "after a core reset");

      offset_ns = 1.0 + 9.9 * step;
      note($sformatf("commit aimed at %0.1f ns after the core reset release", offset_ns));
      commit_after_release(1, offset_ns);
      first_beat_taken(1);
      receive_tile(1, $sformatf("with the commit %0.1f ns after the release", commit_ns[1] - release_ns));
    end
    run_active = 1'b0;
    read_registers();
  endtask

  task automatic run_reset_core();
    restart_streams("commit during the core's hold at power-up");
    commit_at_power_up();

    restart_streams($sformatf("core reset in mid-traffic, case %s", case_name));
    code_case();

    restart_streams("commit during a core reset and after its release");
    commit_during_core_reset();
    commit_after_core_release();
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  endtask

  // Idle core, ring traffic only
  task automatic run_idle();
    logic [7:0] value;
    int id;
    int last;
    real start_ns;
    real burst_ns;
    logic [7:0] patterns [0:8];

    cycle_limit = 60000;
    apply_resets();
    run_active = 1'b0;
    repeat (500) core_step();
    start_ns = $realtime;

    // Reset values
    note("reading reset values");
    for (int address = 0; address < 16; address++) begin
      if (model_known(address))
        ring_read(address, value);
      else
        ring_expect(address, 8'h00);
    end
    ring_expect(8'h10, 8'h00);
    ring_expect(8'h5A, 8'h00);
    ring_expect(8'h80, 8'h00);
    ring_expect(8'hFF, 8'h00);

    // Read-write registers
    note("writing and reading back the staging registers");
    patterns = '{8'hA5, 8'h5A, 8'hFF, 8'hFF, 8'h3C, 8'hC3, 8'hFE, 8'h81, 8'hFF};
    for (int pass = 0; pass < 2; pass++) begin
      for (int address = 0; address <= 8'h08; address++)
        ring_write(address, pass == 0 ? patterns[address] : ~patterns[address]);
      for (int address = 0; address <= 8'h08; address++)
        ring_read(address, value);
    end

    // Read-only and unused addresses
    note("writing read-only and unused addresses");
    ring_write(8'h0A, 8'hFF);
    ring_write(8'h0B, 8'hFF);
    ring_write(8'h0C, 8'hFF);
    ring_write(8'h0E, 8'hFF);
    ring_write(8'h0F, 8'h00);
    ring_write(8'h10, 8'h12);
    ring_write(8'hFF, 8'h34);
    ring_expect(8'h0A, 8'h00);
    ring_expect(8'h0B, 8'h00);
    ring_expect(8'h0C, 8'h00);
    ring_expect(8'h0E, 8'h00);
    ring_expect(8'h0F, 8'h5C);
    ring_expect(8'h10, 8'h00);
    ring_expect(8'hFF, 8'h00);

    // Packets for other nodes and answered packets
    note("passing packets for other nodes");
    ring_wait(ring_queue(8'h01, 8'h00, 8'h11, 1'b0, 8'h00));
    ring_wait(ring_queue(8'h83, 8'h0F, 8'h22, 1'b0, 8'h00));
    ring_wait(ring_queue(8'h3F, 8'h01, 8'h33, 1'b0, 8'h00));
    ring_wait(ring_queue(8'hC0, 8'h0F, 8'h44, 1'b0, 8'h00));
    ring_wait(ring_queue(8'h40, 8'h00, 8'h55, 1'b0, 8'h00));
    ring_read(8'h00, value);
    ring_read(8'h01, value);

    // Commit while the core idles
    note("committing while the core idles");
    ring_write(8'h09, 8'h01);
    ring_expect(8'h09, 8'h01);
    ring_write(8'h09, 8'h00);
    ring_expect(8'h09, 8'h03);

    // Back-to-back packets with ring_out backpressure
    note("back-to-back packets with ring_out backpressure");
    opt_ring_random = 1'b1;
    burst_ns = $realtime;
    while ($realtime - burst_ns < 1500.0) begin
      for (int k = 0; k < 12; k++) begin
        int address;
        address = random32() % 16;
        if (k % 3 == 2 && address <= 8'h08)
          last = ring_queue(8'h00, address[7:0], random32() & 8'hFF, 1'b0, 8'h00);
        else if (address >= 8'h0A && address <= 8'h0B)
          last = ring_queue(8'h80, address[7:0], 8'hEE, 1'b1, 8'h00);
        else if (address == 8'h09)
          last = ring_queue(8'h80, address[7:0], 8'hEE, 1'b1, 8'h03);
        else
          last = ring_queue(8'h80, address[7:0], 8'hEE, 1'b0, 8'h00);
      end
      ring_wait(last);
    end
    opt_ring_random = 1'b0;
    ring_expect(8'h09, 8'h03);
    ring_expect(8'h0F, 8'h5C);
    note($sformatf("%0d ring packets over %0.0f ns", ring_next_id, $realtime - start_ns));
    if (cand_next + src_next + ref_next + cdf_next != 0)
      fail("the idle run moved a core input beat");
    finish_run();
  endtask

  // Run selection
  function automatic void select_run();
    case (test_name)
      "workload": begin
        case_name = "workload";
        opt_figure = 1'b1;
      end
      "partial": begin
        case_name = "partial";
        opt_half_rate = 1'b1;
      end
      "idle": opt_idle = 1'b1;
      "mixed": begin
        case_name = "mixed";
        opt_rec_hold = 1'b1;
      end
      "tiles": begin
        case_name = "tiles";
        opt_staged = 1'b1;
        opt_rec_hold = 1'b1;
      end
      "window": begin
        case_name = "window";
        opt_ref_jit = 1'b1;
        gap_ref = 30;
      end
      "identity": case_name = "identity";
      "wake": begin
        case_name = "wake";
        opt_wake = 1'b1;
      end
      "ties": case_name = "ties";
      "reset_core": begin
        case_name = "mixed";
        opt_core_reset = 1'b1;
      end
      "reset_ring": begin
        case_name = "tiles";
        opt_ring_reset = 1'b1;
      end
      "backpressure": begin
        case_name = "workload";
        opt_random_ready = 1'b1;
        opt_ring_random = 1'b1;
        gap_cand = 25;
        gap_src = 25;
        gap_ref = 25;
        gap_cdf = 25;
        gap_ring = 25;
      end
      default: fail({"unknown test ", test_name});
    endcase
  endfunction

  // Clocks
  initial begin
    int seed;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed) && seed != 0)
      rng_state = seed;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    drive_ns = period_ns / 16.0;
    control_ns = period_ns / 40.0;
    for (int stream = 0; stream < 3; stream++) begin
      out_next[stream] = 0;
      out_total[stream] = 0;
      out_waiting[stream] = 1'b0;
      out_held[stream] = '0;
      out_errors[stream] = 0;
      out_first_error[stream] = "";
      prefix_beats[stream] = 0;
    end
    for (int tile = 0; tile < MAX_TILES; tile++) begin
      gate_open[tile] = 1'b0;
      commit_ns[tile] = 0.0;
      tile_started[tile] = 1'b0;
      ref_released[tile] = 1'b0;
    end
    for (int offset = 0; offset < 24; offset++)
      offset_hit[offset] = 1'b0;
    model_reset();
    $display("%s test %s, clk period %0.3f ns, ring_clk period %0.1f ns", stamp(), test_name, period_ns,
             2.0 * RING_HALF_NS);
    fork
      forever begin
        #(clk_low_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
      begin
        #(RING_PHASE_NS);
        forever begin
          ring_clk = 1'b1;
          #(RING_HALF_NS) ring_clk = 1'b0;
          #(RING_HALF_NS);
        end
      end
      begin
        select_run();
        if (error_count > 0)
          finish_run();
        else if (opt_idle)
          run_idle();
        else if (opt_wake)
          run_wake();
        else if (opt_core_reset)
          run_reset_core();
        else
          run_case();
      end
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Core port process
  initial begin
    forever begin
      @(posedge clk);
      core_edge_ns = $realtime;
      sample_core();
      #(drive_ns);
      drive_core();
    end
  end

  // Ring port process
  initial begin
    forever begin
      @(posedge ring_clk);
      sample_ring();
      #(RING_DRIVE_NS);
      drive_ring();
    end
  end

  // Watchdog
  initial begin
    forever begin
      @(posedge clk);
      if (!finished && run_active && cycle - last_progress_cycle > STALL_CYCLES)
        fatal($sformatf("no core transfer for %0d cycles (cand %0d/%0d src %0d/%0d ref %0d/%0d cdf %0d/%0d)",
                        STALL_CYCLES, cand_next, n_cand, src_next, n_src, ref_next, n_ref, cdf_next, n_cdf));
      if (!finished && cycle_limit > 0 && cycle > cycle_limit)
        fatal($sformatf("run exceeded %0d cycles", cycle_limit));
    end
  end

endmodule
