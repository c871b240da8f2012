// Unit testbench of obmc_scanner against a frame-level model of AV1 section 7.11.3.10
`timescale 1ps / 1ps

module scanner_tb;
  import obmc_pkg::*;

  localparam int CLOCK_PERIOD = 889;
  localparam int CYCLE_LIMIT = 4000000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic mi_in_valid = 1'b0;
  logic mi_in_ready;
  logic [63:0] mi_in_data = '0;
  logic nq_valid;
  logic nq_pop;
  logic nq_frame;
  logic [12:0] nq_width_m1;
  logic [12:0] nq_height_m1;
  logic [4:0] nq_size;
  logic [10:0] nq_mi_row;
  logic [9:0] nq_mi_col_tile;
  logic [10:0] nq_mi_col;
  logic [3:0] nq_above;
  logic [3:0] nq_left;
  neighbor_t nq_nb [8];

  always #(CLOCK_PERIOD / 2) clk = ~clk;

  obmc_scanner dut (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .mi_in_valid(mi_in_valid),
    .mi_in_ready(mi_in_ready),
    .mi_in_data(mi_in_data),
    .nq_valid(nq_valid),
    .nq_pop(nq_pop),
    .nq_frame(nq_frame),
    .nq_width_m1(nq_width_m1),
    .nq_height_m1(nq_height_m1),
    .nq_size(nq_size),
    .nq_mi_row(nq_mi_row),
    .nq_mi_col_tile(nq_mi_col_tile),
    .nq_mi_col(nq_mi_col),
    .nq_above(nq_above),
    .nq_left(nq_left),
    .nq_nb(nq_nb)
  );

  // Expected queue entries
  typedef struct packed {
    logic frame;
    logic [12:0] width_m1;
    logic [12:0] height_m1;
    logic [4:0] size;
    logic [10:0] mi_row;
    logic [9:0] mi_col_tile;
    logic [10:0] mi_col;
    logic [3:0] above;
    logic [3:0] left;
    neighbor_t [7:0] nb;
  } expect_t;

  logic [63:0] records [$];
  expect_t expected [$];

  int passed = 0;
  int neighbors = 0;
  int clears = 0;
  int failed = 0;
  int cycle = 0;
  int valid_percent = 80;
  int pop_percent = 60;
  bit pop_enable = 1'b0;

  // Frame model: one entry per MI position
  int mi_cols;
  int mi_rows;
  int mi_col_start;
  int mi_row_start;
  int sb4;
  int model_size [];
  logic [36:0] model_tail [];

  function automatic int size_of(int w4, int h4);
    case ({w4[5:0], h4[5:0]})
      {6'd1, 6'd1}: return 0;
      {6'd1, 6'd2}: return 1;
      {6'd2, 6'd1}: return 2;
      {6'd2, 6'd2}: return 3;
      {6'd2, 6'd4}: return 4;
      {6'd4, 6'd2}: return 5;
      {6'd4, 6'd4}: return 6;
      {6'd4, 6'd8}: return 7;
      {6'd8, 6'd4}: return 8;
      {6'd8, 6'd8}: return 9;
      {6'd8, 6'd16}: return 10;
      {6'd16, 6'd8}: return 11;
      {6'd16, 6'd16}: return 12;
      {6'd16, 6'd32}: return 13;
      {6'd32, 6'd16}: return 14;
      {6'd32, 6'd32}: return 15;
      {6'd1, 6'd4}: return 16;
      {6'd4, 6'd1}: return 17;
      {6'd2, 6'd8}: return 18;
      {6'd8, 6'd2}: return 19;
      {6'd4, 6'd16}: return 20;
      {6'd16, 6'd4}: return 21;
      default: begin
        $fatal(1, "no block size %0dx%0d", w4, h4);
        return 0;
      end
    endcase
  endfunction

  function automatic int clip_step(int n4);
    return n4 < 2 ? 2 : (n4 > 16 ? 16 : n4);
  endfunction

  function automatic int log2_of(int n);
    int result = 0;
    while ((1 << result) < n) result++;
    return result;
  endfunction

  function automatic int min_of(int a, int b);
    return a < b ? a : b;
  endfunction

  // Record for one block, the neighbor list it expects, and the model update
  function automatic void add_block(int r, int c, int w4, int h4, int obmc_percent, int intra_percent);
    int size = size_of(w4, h4);
    logic obmc = ($urandom_range(99) < obmc_percent);
    logic [2:0] ref_frame = ($urandom_range(99) < intra_percent) ? 3'd0 : 3'($urandom_range(7, 1));
    logic [1:0] filter_x = 2'($urandom);
    logic [1:0] filter_y = 2'($urandom);
    logic [14:0] mv_col = 15'($urandom);
    logic [14:0] mv_row = 15'($urandom);
    logic [63:0] word;
    word = {5'(size), obmc, ref_frame, filter_x, filter_y, mv_col, mv_row, 11'(r), 10'(c - mi_col_start)};
    records.push_back(word);

    if (obmc && w4 >= 2 && h4 >= 2) begin
      expect_t entry;
      int count;
      int limit;
      entry = '0;
      entry.size = 5'(size);
      entry.mi_row = 11'(r);
      entry.mi_col_tile = 10'(c - mi_col_start);
      entry.mi_col = 11'(c);

      if (r > mi_row_start) begin
        int x4 = c;
        count = 0;
        limit = min_of(4, log2_of(w4));
        while (count < limit && x4 < min_of(mi_cols, c + w4)) begin
          int index = (r - 1) * mi_cols + (x4 | 1);
          int step = clip_step(int'(blocks_wide(5'(model_size[index]))));
          if (model_tail[index][36:34] != 3'd0) begin
            entry.nb[count] = {5'(x4 - c), 5'(step), model_tail[index]};
            entry.above[count] = 1'b1;
            count++;
          end
          x4 += step;
        end
      end

      if (c > mi_col_start) begin
        int y4 = r;
        count = 0;
        limit = min_of(4, log2_of(h4));
        while (count < limit && y4 < min_of(mi_rows, r + h4)) begin
          int index = (y4 | 1) * mi_cols + c - 1;
          int step = clip_step(int'(blocks_high(5'(model_size[index]))));
          if (model_tail[index][36:34] != 3'd0) begin
            entry.nb[4 + count] = {5'(y4 - r), 5'(step), model_tail[index]};
            entry.left[count] = 1'b1;
            count++;
          end
          y4 += step;
        end
      end

      expected.push_back(entry);
    end

    for (int y = r; y < r + h4 && y < mi_rows; y++) begin
      for (int x = c; x < c + w4 && x < mi_cols; x++) begin
        model_size[y * mi_cols + x] = size;
        model_tail[y * mi_cols + x] = {ref_frame, mv_row, mv_col, filter_x, filter_y};
      end
    end
  endfunction

  typedef enum int {
    P_NONE, P_HORZ, P_VERT, P_SPLIT, P_HORZ_A, P_HORZ_B, P_VERT_A, P_VERT_B, P_HORZ_4, P_VERT_4
  } partition_t;

  // Partition walk of AV1 section 5.11.4, with random choices
  function automatic void partition(int r, int c, int n4, int obmc_percent, int intra_percent);
    int half = n4 / 2;
    int quarter = n4 / 4;
    bit has_rows;
    bit has_cols;
    partition_t kind;
    if (r >= mi_rows || c >= mi_cols) return;
    has_rows = (r + half) < mi_rows;
    has_cols = (c + half) < mi_cols;
    if (has_rows && has_cols) begin
      int pick = $urandom_range(99);
      if (n4 >= 16 && pick < 50) kind = P_SPLIT;
      else if (pick < 25) kind = P_NONE;
      else if (pick < 50) kind = P_SPLIT;
      else if (pick < 60) kind = P_HORZ;
      else if (pick < 70) kind = P_VERT;
      else if (n4 == 2) kind = P_SPLIT;
      else if (pick < 75) kind = P_HORZ_A;
      else if (pick < 80) kind = P_HORZ_B;
      else if (pick < 85) kind = P_VERT_A;
      else if (pick < 90) kind = P_VERT_B;
      else if (n4 == 32) kind = P_NONE;
      else if (pick < 95) kind = P_HORZ_4;
      else kind = P_VERT_4;
    end else if (has_cols) begin
      kind = $urandom_range(1) ? P_HORZ : P_SPLIT;
    end else if (has_rows) begin
      kind = $urandom_range(1) ? P_VERT : P_SPLIT;
    end else begin
      kind = P_SPLIT;
    end

    case (kind)
      P_NONE: add_block(r, c, n4, n4, obmc_percent, intra_percent);
      P_HORZ: begin
        add_block(r, c, n4, half, obmc_percent, intra_percent);
        if (has_rows) add_block(r + half, c, n4, half, obmc_percent, intra_percent);
      end
      P_VERT: begin
        add_block(r, c, half, n4, obmc_percent, intra_percent);
        if (has_cols) add_block(r, c + half, half, n4, obmc_percent, intra_percent);
      end
      P_SPLIT: begin
        if (n4 == 2) begin
          add_block(r, c, 1, 1, obmc_percent, intra_percent);
          add_block(r, c + 1, 1, 1, obmc_percent, intra_percent);
          add_block(r + 1, c, 1, 1, obmc_percent, intra_percent);
          add_block(r + 1, c + 1, 1, 1, obmc_percent, intra_percent);
        end else begin
          partition(r, c, half, obmc_percent, intra_percent);
          partition(r, c + half, half, obmc_percent, intra_percent);
          partition(r + half, c, half, obmc_percent, intra_percent);
          partition(r + half, c + half, half, obmc_percent, intra_percent);
        end
      end
      P_HORZ_A: begin
        add_block(r, c, half, half, obmc_percent, intra_percent);
        add_block(r, c + half, half, half, obmc_percent, intra_percent);
        add_block(r + half, c, n4, half, obmc_percent, intra_percent);
      end
      P_HORZ_B: begin
        add_block(r, c, n4, half, obmc_percent, intra_percent);
        add_block(r + half, c, half, half, obmc_percent, intra_percent);
        add_block(r + half, c + half, half, half, obmc_percent, intra_percent);
      end
      P_VERT_A: begin
        add_block(r, c, half, half, obmc_percent, intra_percent);
        add_block(r + half, c, half, half, obmc_percent, intra_percent);
        add_block(r, c + half, half, n4, obmc_percent, intra_percent);
      end
      P_VERT_B: begin
        add_block(r, c, half, n4, obmc_percent, intra_percent);
        add_block(r, c + half, half, half, obmc_percent, intra_percent);
        add_block(r + half, c + half, half, half, obmc_percent, intra_percent);
      end
      P_HORZ_4: begin
        for (int i = 0; i < 4; i++) begin
          if (r + i * quarter < mi_rows) add_block(r + i * quarter, c, n4, quarter, obmc_percent, intra_percent);
        end
      end
      default: begin
        for (int i = 0; i < 4; i++) begin
          if (c + i * quarter < mi_cols) add_block(r, c + i * quarter, quarter, n4, obmc_percent, intra_percent);
        end
      end
    endcase
  endfunction

  function automatic void add_reserved();
    records.push_back({5'($urandom_range(29, 22)), 59'({$urandom, $urandom})});
  endfunction

  // One frame: frame-start, then each tile with its tile-start and blocks
  function automatic void add_frame(int width, int height, int superblock, int tile_cols, int tile_rows, int obmc_percent, int intra_percent);
    int sb_cols;
    int sb_rows;
    int col_bounds [$];
    int row_bounds [$];
    expect_t marker;

    mi_cols = 2 * ((width + 7) >> 3);
    mi_rows = 2 * ((height + 7) >> 3);
    sb4 = superblock / 4;
    model_size = new[mi_cols * mi_rows];
    model_tail = new[mi_cols * mi_rows];
    foreach (model_size[i]) begin
      model_size[i] = 0;
      model_tail[i] = '0;
    end

    records.push_back({5'd31, 33'($urandom), 13'(height - 1), 13'(width - 1)});
    marker = '0;
    marker.frame = 1'b1;
    marker.width_m1 = 13'(width - 1);
    marker.height_m1 = 13'(height - 1);
    expected.push_back(marker);

    sb_cols = (mi_cols + sb4 - 1) / sb4;
    sb_rows = (mi_rows + sb4 - 1) / sb4;
    if (tile_cols > sb_cols) tile_cols = sb_cols;
    if (tile_rows > sb_rows) tile_rows = sb_rows;
    for (int i = 0; i <= tile_cols; i++) col_bounds.push_back(((i * sb_cols) / tile_cols) * sb4);
    for (int i = 0; i <= tile_rows; i++) row_bounds.push_back(((i * sb_rows) / tile_rows) * sb4);

    for (int tile_row = 0; tile_row < tile_rows; tile_row++) begin
      for (int tile_col = 0; tile_col < tile_cols; tile_col++) begin
        mi_col_start = col_bounds[tile_col];
        mi_row_start = row_bounds[tile_row];
        records.push_back({5'd30, 37'($urandom), 11'(mi_row_start), 11'(mi_col_start)});
        for (int r = mi_row_start; r < row_bounds[tile_row + 1] && r < mi_rows; r += sb4) begin
          for (int c = mi_col_start; c < col_bounds[tile_col + 1] && c < mi_cols; c += sb4) begin
            partition(r, c, sb4, obmc_percent, intra_percent);
            if ($urandom_range(99) < 3) add_reserved();
          end
        end
      end
    end
  endfunction

  // Stream driver
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      mi_in_valid <= 1'b0;
    end else begin
      if (mi_in_valid && mi_in_ready) begin
        void'(records.pop_front());
      end
      if (!mi_in_valid || mi_in_ready) begin
        if (records.size() > 0 && $urandom_range(99) < valid_percent) begin
          mi_in_valid <= 1'b1;
          mi_in_data <= records[0];
        end else begin
          mi_in_valid <= 1'b0;
        end
      end
    end
    pop_enable <= $urandom_range(99) < pop_percent;
  end

  assign nq_pop = nq_valid & pop_enable;

  // Both stores must read as zero once a clear has finished
  logic clearing = 1'b0;

  always @(posedge clk) begin
    clearing <= dut.state == dut.CLEAR;
    if (clearing && dut.state != dut.CLEAR && !reset) begin
      int dirty = 0;
      for (int a = 0; a < 256; a++) begin
        if (dut.g_bank[0].u_above.u_ram.memory[a] != '0) dirty++;
        if (dut.g_bank[1].u_above.u_ram.memory[a] != '0) dirty++;
      end
      for (int i = 0; i < 16; i++) begin
        if (dut.left_store[i] != '0) dirty++;
      end
      if (dirty != 0) begin
        $display("FAIL cycle %0d: %0d store entries not cleared", cycle, dirty);
        failed++;
      end else begin
        clears++;
      end
    end
  end

  // Queue checker
  always @(posedge clk) begin
    if (!reset && nq_pop) begin
      expect_t want;
      expect_t got;
      if (expected.size() == 0) begin
        $display("FAIL cycle %0d: entry popped with none expected", cycle);
        failed++;
      end else begin
        want = expected.pop_front();
        got = '0;
        got.frame = nq_frame;
        got.above = nq_above;
        got.left = nq_left;
        if (nq_frame) begin
          got.width_m1 = nq_width_m1;
          got.height_m1 = nq_height_m1;
        end else begin
          got.size = nq_size;
          got.mi_row = nq_mi_row;
          got.mi_col_tile = nq_mi_col_tile;
          got.mi_col = nq_mi_col;
          for (int k = 0; k < 4; k++) begin
            if (nq_above[k]) got.nb[k] = nq_nb[k];
            if (nq_left[k]) got.nb[4 + k] = nq_nb[4 + k];
          end
        end
        if (got != want) begin
          failed++;
          if (failed < 10) begin
            $display("FAIL cycle %0d: frame %0d/%0d size %0d/%0d row %0d/%0d col %0d/%0d above %b/%b left %b/%b", cycle,
                     got.frame, want.frame, got.size, want.size, got.mi_row, want.mi_row, got.mi_col, want.mi_col,
                     got.above, want.above, got.left, want.left);
            for (int k = 0; k < 8; k++) begin
              $display("  nb %0d got %h want %h", k, got.nb[k], want.nb[k]);
            end
          end
        end else begin
          passed++;
          neighbors += $countones({want.above, want.left});
        end
      end
    end
  end

  task automatic drain(int limit);
    int start = cycle;
    $display("run: %0d records, %0d entries expected", records.size(), expected.size());
    while ((records.size() > 0 || expected.size() > 0) && cycle - start < limit) @(posedge clk);
    if (records.size() > 0 || expected.size() > 0) begin
      $display("FAIL: stalled with %0d records and %0d entries left", records.size(), expected.size());
      failed++;
      records.delete();
      expected.delete();
    end
  endtask

  task automatic pulse_reset();
    reset <= 1'b1;
    repeat (4) @(posedge clk);
    records.delete();
    expected.delete();
    reset <= 1'b0;
    @(posedge clk);
  endtask

  // Back-to-back records of one 64x64 OBMC block and its eight 16x16 neighbors
  task automatic unit_rate();
    int start;
    int finish;
    expect_t marker;
    valid_percent = 100;
    pop_percent = 100;
    mi_cols = 64;
    mi_rows = 64;
    mi_col_start = 0;
    mi_row_start = 0;
    model_size = new[mi_cols * mi_rows];
    model_tail = new[mi_cols * mi_rows];
    records.push_back({5'd31, 33'd0, 13'd255, 13'd255});
    records.push_back({5'd30, 37'd0, 11'd0, 11'd0});
    marker = '0;
    marker.frame = 1'b1;
    marker.width_m1 = 13'd255;
    marker.height_m1 = 13'd255;
    expected.push_back(marker);
    drain(1000);
    repeat (300) @(posedge clk);
    for (int k = 0; k < 4; k++) add_block(12, 16 + 4 * k, 4, 4, 0, 0);
    for (int k = 0; k < 4; k++) add_block(16 + 4 * k, 12, 4, 4, 0, 0);
    add_block(16, 16, 16, 16, 100, 0);
    start = cycle;
    wait (expected.size() == 0);
    finish = cycle;
    @(posedge clk);
    $display("FIGURE scanner_unit_cycles %0d", finish - start);
    if (finish - start > 400) begin
      $display("FAIL: a 64x64 unit and its neighbors took %0d cycles", finish - start);
      failed++;
    end
  endtask

  initial begin
    repeat (5) @(posedge clk);
    reset <= 1'b0;

    // Records before the first frame-start are dropped
    mi_cols = 32;
    mi_rows = 32;
    mi_col_start = 0;
    mi_row_start = 0;
    model_size = new[mi_cols * mi_rows];
    model_tail = new[mi_cols * mi_rows];
    records.push_back({5'd30, 59'd0});
    for (int k = 0; k < 6; k++) add_block(0, 4 * k, 4, 4, 100, 0);
    add_reserved();
    expected.delete();
    add_frame(200, 120, 64, 2, 2, 50, 25);
    drain(200000);

    unit_rate();

    // Random frames, back-pressure and gaps
    valid_percent = 70;
    pop_percent = 40;
    for (int frame = 0; frame < 40; frame++) begin
      int width;
      int height;
      width = $urandom_range(640, 8);
      height = $urandom_range(480, 8);
      add_frame(width, height, ($urandom_range(1) != 0) ? 128 : 64, $urandom_range(3, 1), $urandom_range(3, 1), 60, 20);
      if (frame % 4 == 3) begin
        pop_percent = 5;
      end else begin
        pop_percent = 40 + 10 * (frame % 4);
      end
      drain(2000000);
    end

    // A tile of 4,096 samples, and a frame of 8,192 rows
    pop_percent = 90;
    valid_percent = 95;
    add_frame(4096, 64, 64, 1, 1, 60, 20);
    drain(2000000);
    add_frame(24, 8192, 128, 1, 3, 60, 20);
    drain(2000000);

    // Reset in mid-stream, then records up to the next frame-start are dropped
    for (int trial = 0; trial < 6; trial++) begin
      add_frame(256, 128, 64, 1, 1, 60, 20);
      repeat ($urandom_range(3000, 10)) @(posedge clk);
      pulse_reset();
      mi_cols = 32;
      mi_rows = 32;
      for (int k = 0; k < 3; k++) add_block(0, 4 * k, 4, 4, 100, 0);
      expected.delete();
      add_frame(136, 72, 64, 2, 1, 60, 20);
      drain(200000);
    end

    $display("%0d neighbors listed in %0d entries, %0d clears checked", neighbors, passed, clears);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed < 1000) begin
      $fatal(1, "scanner test failed");
    end
    $finish;
  end

  initial begin
    #(64'(CLOCK_PERIOD) * CYCLE_LIMIT);
    $fatal(1, "scanner test timed out");
  end

endmodule
