// Unit testbench of obmc_sequencer with behavioural stand-ins
module tb_sequencer;

  import obmc_pkg::*;

  parameter int LANES = 4;
  parameter int SCENARIO = 0;
  localparam int SW = (LANES >= 4) ? 8 : 4;
  localparam int FILL_LATENCY = 30;
  localparam int TIMEOUT = 400000;

  int cycle = 0;
  logic clk = 1'b0;
  logic reset = 1'b1;
  always #1 clk = !clk;

  // DUT ports
  logic cmd_in_valid;
  logic cmd_in_ready;
  logic [63:0] cmd_in_data;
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
  logic wu_valid;
  logic [6:0] wu_uw;
  logic [6:0] wu_uh;
  logic wu_last;
  logic wu_pop = 1'b0;
  logic ru_valid;
  logic [6:0] ru_uw;
  logic [6:0] ru_uh;
  logic ru_last;
  logic ru_pop = 1'b0;
  logic copy_req;
  logic copy_done = 1'b0;
  logic [13:0] cfg_width_m1 [7];
  logic [13:0] cfg_height_m1 [7];
  logic inv_req;
  logic inv_done = 1'b0;
  logic lk_valid;
  logic [27:0] lk_key;
  logic [7:0][3:0][5:0] lk_set;
  logic lk_hit = 1'b0;
  logic [1:0] lk_way = '0;
  logic lk_miss = 1'b0;
  logic [3:0] rd_en;
  logic [7:0] rd_addr [4];
  logic al_valid;
  logic [1:0] al_word;
  logic [7:0] al_pos [SW];
  logic [4:0] al_last;
  logic st_valid;
  logic st_fetch;
  logic st_emit;
  logic [2:0] st_hfilter;
  logic [3:0] st_hphase [SW];
  logic [2:0] st_vfilter;
  logic [3:0] st_vphase;
  logic bl_valid;
  logic [1:0] bl_plane;
  logic [5:0] bl_row;
  logic [2:0] bl_word;
  logic [2:0] bl_first;
  logic [3:0] bl_count;
  logic bl_left;
  logic [2:0] bl_len_log2;
  logic [4:0] bl_dist;
  logic [127:0] row_held;
  logic fin_valid;
  logic [6:0] fin_index;
  logic [31:0] mismatch_count;
  logic mismatch;

  obmc_sequencer #(.LANES(LANES)) dut (.*, .test_enable(1'b0));

  // ---------------------------------------------------------------------------
  // Scenario: records and commands

  typedef struct {
    bit frame;
    int width;
    int height;
    int size;
    int mi_row;
    int mi_col;
    int col_start;
    bit [3:0] above;
    bit [3:0] left;
    neighbor_t nb [8];
  } record_t;

  record_t records [$];
  logic [63:0] commands [$];
  record_t expected_blocks [$];
  bit expected_match [$];
  int frame_width = 256;
  int frame_height = 256;
  int ref_width [7];
  int ref_height [7];
  int errors = 0;
  int expected_mismatches = 0;

  function automatic neighbor_t make_neighbor(int offset, int step, int reference, int mv_row, int mv_col, int fx, int fy);
    neighbor_t n;
    n.offset = 5'(offset);
    n.step = 5'(step);
    n.ref_frame = 3'(reference);
    n.mv_row = 15'(mv_row);
    n.mv_col = 15'(mv_col);
    n.filter_x = 2'(fx);
    n.filter_y = 2'(fy);
    return n;
  endfunction

  task automatic add_frame(int width, int height);
    record_t r;
    r.frame = 1;
    r.width = width;
    r.height = height;
    records.push_back(r);
  endtask

  // A block whose neighbors are given by steps: above list uses offsets
  // 0, s, 2s ... and left likewise
  task automatic add_block(int size, int mi_row, int mi_col, int col_start,
                           bit [3:0] above, bit [3:0] left, int above_step, int left_step,
                           int reference, int mv_row, int mv_col, int fx, int fy, bit match);
    record_t r;
    logic [63:0] c;
    r.frame = 0;
    r.size = size;
    r.mi_row = mi_row;
    r.mi_col = mi_col;
    r.col_start = col_start;
    r.above = above;
    r.left = left;
    for (int j = 0; j < 4; j++) begin
      r.nb[j] = make_neighbor(j * above_step, above_step, reference, mv_row + 3 * j, mv_col - 5 * j, (fx + j) % 4, fy);
      r.nb[4 + j] = make_neighbor(j * left_step, left_step, reference, mv_row - 7 * j, mv_col + 2 * j, fx, (fy + j) % 4);
    end
    records.push_back(r);
    c = '0;
    c[63:59] = 5'(size);
    c[20:10] = 11'(mi_row);
    c[9:0] = 10'(mi_col - col_start + (match ? 0 : 2));
    commands.push_back(c);
    expected_blocks.push_back(r);
    expected_match.push_back(match);
    if (!match) begin
      expected_mismatches++;
    end
  endtask

  initial begin
    for (int i = 0; i < 7; i++) begin
      ref_width[i] = frame_width;
      ref_height[i] = frame_height;
    end
    case (SCENARIO)
      // Workload: back-to-back 64x64 blocks, four 16x16 neighbors each side
      0: begin
        add_frame(frame_width, frame_height);
        for (int b = 0; b < 8; b++) begin
          add_block(12, 16, 16, 0, 4'hf, 4'hf, 4, 4, 1, 5, -3, 0, 0, 1);
        end
      end
      // Mixed sizes, filters, edges, scaled references, mismatches, frames
      default: begin
        ref_width[1] = 2 * frame_width;
        ref_height[1] = frame_height / 2;
        ref_width[2] = frame_width / 2;
        ref_height[2] = 2 * frame_height;
        ref_width[3] = frame_width - 5;
        ref_height[3] = frame_height - 3;
        ref_width[4] = frame_width / 2;
        ref_height[4] = frame_height / 4;
        ref_width[5] = frame_width / 8;
        ref_height[5] = frame_height / 16;
        add_frame(frame_width, frame_height);
        add_block(3, 4, 4, 0, 4'h1, 4'h1, 2, 2, 1, 0, 0, 0, 0, 1);
        add_block(6, 8, 8, 0, 4'h3, 4'h3, 2, 2, 2, 9, -13, 2, 1, 1);
        add_block(18, 16, 2, 0, 4'h1, 4'h3, 4, 4, 3, -11, 6, 1, 3, 1);
        add_block(19, 2, 24, 0, 4'hf, 4'h1, 2, 2, 1, 0, 0, 0, 0, 0);
        add_block(9, 0, 0, 0, 4'h3, 4'h3, 4, 4, 4, -300, -400, 0, 2, 1);
        add_block(15, 32, 32, 0, 4'h3, 4'h3, 16, 16, 1, 17, 33, 1, 1, 1);
        add_block(21, 60, 48, 0, 4'hf, 4'h1, 4, 4, 4, 420, 380, 2, 0, 1);
        add_frame(frame_width, frame_height);
        add_block(20, 8, 8, 0, 4'h3, 4'hf, 2, 4, 2, 1, 2, 3, 2, 1);
        add_block(13, 32, 16, 0, 4'h1, 4'hf, 16, 4, 3, -1, -1, 0, 1, 1);
        add_block(7, 20, 40, 32, 4'h1, 4'h3, 4, 4, 1, 3, 3, 2, 2, 1);
        // References 1:4 and 1:16 high give runs of refresh steps
        add_block(9, 24, 24, 0, 4'h3, 4'h3, 4, 4, 5, 7, -9, 1, 2, 1);
        add_block(12, 40, 8, 0, 4'h1, 4'h1, 16, 16, 6, -20, 12, 0, 3, 1);
        add_block(0, 20, 44, 32, 4'h0, 4'h0, 2, 2, 1, 0, 0, 0, 0, 0);
      end
    endcase
    for (int i = 0; i < 7; i++) begin
      cfg_width_m1[i] = 14'(ref_width[i] - 1);
      cfg_height_m1[i] = 14'(ref_height[i] - 1);
    end
    build_expected();
  end

  // Record queue stand-in
  always_comb begin
    nq_valid = records.size() != 0;
    nq_frame = 1'b0;
    nq_width_m1 = '0;
    nq_height_m1 = '0;
    nq_size = '0;
    nq_mi_row = '0;
    nq_mi_col_tile = '0;
    nq_mi_col = '0;
    nq_above = '0;
    nq_left = '0;
    for (int n = 0; n < 8; n++) begin
      nq_nb[n] = '0;
    end
    if (nq_valid) begin
      nq_frame = records[0].frame;
      nq_width_m1 = 13'(records[0].width - 1);
      nq_height_m1 = 13'(records[0].height - 1);
      nq_size = 5'(records[0].size);
      nq_mi_row = 11'(records[0].mi_row);
      nq_mi_col_tile = 10'(records[0].mi_col - records[0].col_start);
      nq_mi_col = 11'(records[0].mi_col);
      nq_above = records[0].above;
      nq_left = records[0].left;
      for (int n = 0; n < 8; n++) begin
        nq_nb[n] = records[0].nb[n];
      end
    end
  end

  // Stand-in state changes at the falling edge, after the DUT has sampled
  always @(negedge clk) begin
    if (!reset && nq_pop) begin
      if (records.size() == 0) begin
        $display("ERROR: pop of an empty record queue");
        errors++;
      end else begin
        void'(records.pop_front());
      end
    end
  end

  // Command stream: the first command arrives late to let records queue up
  assign cmd_in_valid = commands.size() != 0 && !reset && cycle > 50;
  assign cmd_in_data = (commands.size() != 0) ? commands[0] : '0;

  logic cmd_taken = 1'b0;

  always @(posedge clk) begin
    cmd_taken <= cmd_in_valid && cmd_in_ready;
  end

  always @(negedge clk) begin
    if (cmd_taken) begin
      void'(commands.pop_front());
    end
  end

  // Configuration and invalidation handshakes
  int copy_wait = 0;
  int inv_wait = 0;
  int copies = 0;
  int invalidations = 0;

  always @(posedge clk) begin
    copy_done <= 1'b0;
    inv_done <= 1'b0;
    if (copy_req && !copy_done) begin
      copy_wait++;
      if (copy_wait == 12) begin
        copy_done <= 1'b1;
        copy_wait = 0;
        copies++;
      end
    end
    if (inv_req && !inv_done) begin
      inv_wait++;
      if (inv_wait == 5) begin
        inv_done <= 1'b1;
        inv_wait = 0;
        invalidations++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reference cache stand-in: unbounded, fills take FILL_LATENCY cycles.
  // Nothing is allocated while an invalidation is requested.

  int line_ready [int];
  int lookup_key [int];
  int lookups = 0;
  int misses = 0;

  function automatic logic [1:0] way_of(logic [27:0] key);
    return key[1:0] ^ key[10:9] ^ key[14:13] ^ key[24:23];
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    lk_hit <= 1'b0;
    lk_miss <= 1'b0;
    if (inv_done) begin
      line_ready.delete();
    end
    if (!reset && lk_valid) begin
      lookups++;
      lookup_key[cycle] = int'(lk_key);
      if (line_ready.exists(int'(lk_key))) begin
        if (line_ready[int'(lk_key)] <= cycle) begin
          lk_hit <= 1'b1;
          lk_way <= way_of(lk_key);
        end
      end else if (!inv_req) begin
        line_ready[int'(lk_key)] = cycle + FILL_LATENCY;
        lk_miss <= 1'b1;
        misses++;
      end
      for (int g = 0; g < 8; g++) begin
        for (int w = 0; w < 4; w++) begin
          if (lk_set[g][w] != {lk_key[12:9], lk_key[1:0]}) begin
            $display("ERROR: cycle %0d lk_set[%0d][%0d] %0d is not the set of key %h", cycle, g, w, lk_set[g][w], lk_key);
            errors++;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Prediction buffer stand-in: one beat a cycle each way

  int row_state [128];
  int row_last_blend [128];
  int last_blend_word [128];
  int writer_unit = 0;
  int writer_row = 0;
  int writer_beats = 0;
  int reader_row = 0;
  int reader_beats = 0;
  int units_written = 0;
  int units_read = 0;
  int unit_done_cycle [$];

  function automatic int rows_of(int uh);
    return uh + uh;
  endfunction

  function automatic int row_index(int uh, int i);
    if (i < uh) return i;
    if (i < uh + uh / 2) return 64 + i - uh;
    return 96 + i - uh - uh / 2;
  endfunction

  function automatic int beats_of(int uw, int uh, int i);
    if (i < uh) return (uw + 7) / 8;
    return (uw + 15) / 16;
  endfunction

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      row_held[i] = row_state[i] == 1;
    end
  end

  initial begin
    for (int i = 0; i < 128; i++) begin
      row_state[i] = 0;
      row_last_blend[i] = -100;
    end
  end

  always @(negedge clk) begin
    wu_pop <= 1'b0;
    ru_pop <= 1'b0;
    if (!reset) begin
      // Writer, with pauses in the mixed scenario
      if (wu_valid && !wu_pop && (SCENARIO == 0 || $urandom_range(0, 3) != 0)) begin
        automatic int index = row_index(int'(wu_uh), writer_row);
        if (row_state[index] == 0) begin
          writer_beats++;
          if (writer_beats == beats_of(int'(wu_uw), int'(wu_uh), writer_row)) begin
            row_state[index] = 1;
            writer_beats = 0;
            writer_row++;
            if (writer_row == rows_of(int'(wu_uh))) begin
              writer_row = 0;
              wu_pop <= 1'b1;
              units_written++;
            end
          end
        end
      end
      // Reader
      if (ru_valid && !ru_pop && (SCENARIO == 0 || $urandom_range(0, 2) != 0)) begin
        automatic int index = row_index(int'(ru_uh), reader_row);
        if (row_state[index] == 2) begin
          reader_beats++;
          if (reader_beats == beats_of(int'(ru_uw), int'(ru_uh), reader_row)) begin
            row_state[index] = 0;
            reader_beats = 0;
            reader_row++;
            if (reader_row == rows_of(int'(ru_uh))) begin
              reader_row = 0;
              ru_pop <= 1'b1;
              units_read++;
              unit_done_cycle.push_back(cycle);
            end
          end
        end
      end
      // Row flags from the sequencer
      if (fin_valid) begin
        if (row_state[fin_index] != 1) begin
          $display("ERROR: cycle %0d final of row %0d in state %0d", cycle, fin_index, row_state[fin_index]);
          errors++;
        end
        if (cycle < row_last_blend[fin_index] + 6) begin
          $display("ERROR: cycle %0d final of row %0d before its blend at %0d is written", cycle, fin_index, row_last_blend[fin_index]);
          errors++;
        end
        row_state[fin_index] = 2;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Expected steps, from AV1 specification, sections 7.11.3.3, 7.11.3.4, 7.11.3.9 and 7.11.3.10

  typedef struct {
    bit fetch;
    bit emit;
    int ref_row;
    int plane;
    int reference;
    int line_a;
    int line_b;
    int first_word;
    int last_word;
    int al_pos [8];
    int al_last;
    int hfilter;
    int hphase [8];
    int vfilter;
    int vphase;
    int bl_row;
    int bl_word;
    int bl_first;
    int bl_count;
    bit bl_left;
    int bl_len_log2;
    int bl_dist;
  } step_t;

  step_t expected [$];
  step_t expected_al [$];
  step_t expected_rd [$];
  step_t expected_bl [$];
  int expected_refresh = 0;

  function automatic int round2signed(longint x, int n);
    if (x >= 0) return int'((x + (longint'(1) << (n - 1))) >>> n);
    return -int'(((-x) + (longint'(1) << (n - 1))) >>> n);
  endfunction

  function automatic int clip3(int low, int high, int x);
    return (x < low) ? low : ((x > high) ? high : x);
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int log2_of(int x);
    for (int i = 0; i < 8; i++) if ((1 << i) == x) return i;
    return -1;
  endfunction

  function automatic int short_filter(int filter, bit short_side);
    if (!short_side || filter == 3) return filter;
    return (filter == 1) ? 5 : 4;
  endfunction

  task automatic expect_job(record_t b, int plane, bit left_pass, neighbor_t n, int ux, int uy);
    int sub = (plane != 0);
    int bw = 4 * int'(blocks_wide(5'(b.size)));
    int bh = 4 * int'(blocks_high(5'(b.size)));
    int w = bw >> sub;
    int h = bh >> sub;
    int pred_w, pred_h, pred_x, pred_y, buf_col, buf_row;
    int reference = int'(n.ref_frame) - 1;
    int x_scale, y_scale, x_step, y_step, orig_x, orig_y, start_x, start_y;
    int last_x, last_y, mv_row, mv_col;
    longint base_x, base_y;
    int hfilter, vfilter, len;
    if (!left_pass) begin
      pred_w = min2(w, (int'(n.step) * 4) >> sub);
      pred_h = min2(h >> 1, 32 >> sub);
      pred_x = ((b.mi_col + int'(n.offset)) * 4) >> sub;
      pred_y = (b.mi_row * 4) >> sub;
      buf_col = ((int'(n.offset) % 16) * 4) >> sub;
      buf_row = 0;
      len = pred_h;
    end else begin
      pred_w = min2(w >> 1, 32 >> sub);
      pred_h = min2(h, (int'(n.step) * 4) >> sub);
      pred_x = (b.mi_col * 4) >> sub;
      pred_y = ((b.mi_row + int'(n.offset)) * 4) >> sub;
      buf_col = 0;
      buf_row = ((int'(n.offset) % 16) * 4) >> sub;
      len = pred_w;
    end
    mv_row = int'($signed(n.mv_row));
    mv_col = int'($signed(n.mv_col));
    x_scale = ((ref_width[reference] << 14) + (frame_width / 2)) / frame_width;
    y_scale = ((ref_height[reference] << 14) + (frame_height / 2)) / frame_height;
    orig_x = (pred_x << 4) + ((2 * mv_col) >>> sub) + 8;
    orig_y = (pred_y << 4) + ((2 * mv_row) >>> sub) + 8;
    base_x = longint'(orig_x) * x_scale - (8 << 14);
    base_y = longint'(orig_y) * y_scale - (8 << 14);
    start_x = round2signed(base_x, 8) + 32;
    start_y = round2signed(base_y, 8) + 32;
    x_step = round2signed(x_scale, 4);
    y_step = round2signed(y_scale, 4);
    last_x = ((ref_width[reference] + sub) >> sub) - 1;
    last_y = ((ref_height[reference] + sub) >> sub) - 1;
    hfilter = short_filter(int'(n.filter_x), pred_w <= 4);
    vfilter = short_filter(int'(n.filter_y), pred_h <= 4);
    // Strips
    for (int c0 = 0; c0 < pred_w;) begin
      int col = buf_col + c0;
      int group_end = (col / SW) * SW + SW;
      int count = min2(group_end, buf_col + pred_w) - col;
      int pos [8];
      int phase [8];
      int first_word, last_word;
      int fetched = 0;
      for (int k = 0; k < 8; k++) begin
        int p = start_x + x_step * (c0 + k);
        pos[k] = (p >>> 10) - 3;
        phase[k] = (p >>> 6) & 15;
      end
      first_word = clip3(0, last_x, pos[0]) >> 3;
      last_word = clip3(0, last_x, pos[count - 1] + 7) >> 3;
      for (int r = 0; r < pred_h;) begin
        int p = (start_y & 1023) + y_step * r;
        int needed = (p >>> 10) + 8;
        step_t s;
        s.fetch = fetched < needed;
        s.emit = (fetched + (s.fetch ? 1 : 0)) == needed;
        // A refresh step reads the row of the last fetch again
        s.ref_row = clip3(0, last_y, (start_y >>> 10) - 3 + fetched - (s.fetch ? 0 : 1));
        s.plane = plane;
        s.reference = reference;
        s.first_word = first_word;
        s.last_word = last_word;
        s.line_a = first_word >> 2;
        s.line_b = last_word >> 2;
        for (int k = 0; k < 8; k++) begin
          s.al_pos[k] = clip3(-8, 40, pos[k] - 8 * first_word);
          s.hphase[k] = phase[k];
        end
        s.al_last = min2(31, last_x - 8 * first_word);
        s.hfilter = hfilter;
        s.vfilter = vfilter;
        s.vphase = (p >>> 6) & 15;
        s.bl_row = buf_row + r;
        s.bl_word = col / 8;
        s.bl_first = col % 8;
        s.bl_count = count;
        s.bl_left = left_pass;
        s.bl_len_log2 = log2_of(len);
        s.bl_dist = left_pass ? c0 : r;
        expected.push_back(s);
        expected_al.push_back(s);
        expected_rd.push_back(s);
        if (s.fetch) begin
          fetched++;
        end else begin
          expected_refresh++;
        end
        if (s.emit) begin
          expected_bl.push_back(s);
          r++;
        end
      end
      c0 += count;
    end
  endtask

  int expected_units = 0;
  int expected_unit_steps [$];

  task automatic build_expected();
    for (int i = 0; i < expected_blocks.size(); i++) begin
      record_t b = expected_blocks[i];
      int units_x = (blocks_wide(5'(b.size)) > 16) ? 2 : 1;
      int units_y = (blocks_high(5'(b.size)) > 16) ? 2 : 1;
      bit blend = expected_match[i] && (b.above != 0 || b.left != 0);
      for (int uy = 0; uy < units_y; uy++) begin
        for (int ux = 0; ux < units_x; ux++) begin
          int step_base = expected.size();
          expected_units++;
          if (blend) begin
            for (int plane = 0; plane < 3; plane++) begin
              for (int pass = 0; pass < 2; pass++) begin
                for (int j = 0; j < 4; j++) begin
                  neighbor_t n = b.nb[pass * 4 + j];
                  // The chroma size rule of AV1 section 7.11.3.10 holds for the above pass only
                  if (pass == 0 && (plane == 0 || chroma_overlap(5'(b.size))) && b.above[j] && uy == 0
                      && int'(n.offset) / 16 == ux) begin
                    expect_job(b, plane, 1'b0, n, ux, uy);
                  end
                  if (pass == 1 && b.left[j] && ux == 0 && int'(n.offset) / 16 == uy) begin
                    expect_job(b, plane, 1'b1, n, ux, uy);
                  end
                end
              end
            end
          end
          expected_unit_steps.push_back(expected.size() - step_base);
        end
      end
    end
    $display("expected: %0d units, %0d steps, %0d refresh steps, %0d blends", expected_units, expected.size(),
             expected_refresh, expected_bl.size());
  endtask

  // ---------------------------------------------------------------------------
  // Checks of the issued steps

  int issued = 0;
  int issue_cycle [$];
  int rd_cycle [$];
  int al_cycle [$];
  int rd_seen = 0;
  int refresh_reads = 0;
  int refresh_steps = 0;
  int refresh_run = 0;
  int refresh_longest = 0;
  int bl_seen = 0;
  int st_seen = 0;
  int first_issue = -1;
  bit port_use [int];

  function automatic void report(string what, int got, int want);
    $display("ERROR: cycle %0d step %0d %s: got %0d, expected %0d", cycle, st_seen, what, got, want);
  endfunction

  always @(posedge clk) begin
    if (!reset) begin
      // Bank reads at issue
      if (rd_en != 4'd0) begin
        step_t s;
        if (expected_rd.size() == 0) begin
          $display("ERROR: unexpected bank read");
          errors++;
        end else begin
          s = expected_rd.pop_front();
          rd_cycle.push_back(cycle);
          if (!s.fetch) begin
            refresh_reads++;
          end
          // Line A is looked up two cycles before the read, line B in the cycle before
          begin
            automatic int key_a = int'({3'(s.reference), 2'(s.plane), 14'(s.ref_row), 9'(s.line_a)});
            automatic int key_b = int'({3'(s.reference), 2'(s.plane), 14'(s.ref_row), 9'(s.line_b)});
            if (!lookup_key.exists(cycle - 2) || lookup_key[cycle - 2] != key_a) begin
              $display("ERROR: cycle %0d read %0d (fetch %0d) without a lookup of line A %h in cycle %0d",
                       cycle, rd_seen, s.fetch, key_a, cycle - 2);
              errors++;
            end
            if (s.line_b != s.line_a && (!lookup_key.exists(cycle - 1) || lookup_key[cycle - 1] != key_b)) begin
              $display("ERROR: cycle %0d read %0d (fetch %0d) without a lookup of line B %h in cycle %0d",
                       cycle, rd_seen, s.fetch, key_b, cycle - 1);
              errors++;
            end
          end
          for (int b = 0; b < 4; b++) begin
            automatic int d = (b - s.first_word) & 3;
            automatic int word = s.first_word + d;
            automatic bit enabled = word <= s.last_word;
            automatic int line = word >> 2;
            automatic logic [27:0] key = {3'(s.reference), 2'(s.plane), 14'(s.ref_row), 9'(line)};
            if (rd_en[b] != enabled) begin
              report($sformatf("rd_en[%0d]", b), int'(rd_en[b]), int'(enabled));
              errors++;
            end else if (enabled) begin
              if (!line_ready.exists(int'(key)) || line_ready[int'(key)] > cycle) begin
                $display("ERROR: cycle %0d bank %0d reads line %h that is not valid", cycle, b, key);
                errors++;
              end
              if (rd_addr[b] != {4'(s.ref_row), 2'(line), way_of(key)}) begin
                report($sformatf("rd_addr[%0d]", b), int'(rd_addr[b]), int'({4'(s.ref_row), 2'(line), way_of(key)}));
                errors++;
              end
            end
          end
          rd_seen++;
        end
      end
      // Aligner control
      if (al_valid && expected_al.size() == 0) begin
        $display("ERROR: cycle %0d unexpected aligner control", cycle);
        errors++;
      end else if (al_valid) begin
        automatic step_t s = expected_al.pop_front();
        al_cycle.push_back(cycle);
        if (rd_cycle.size() == 0 || rd_cycle.pop_front() != cycle - 2) begin
          $display("ERROR: cycle %0d aligner control not two cycles after its bank read", cycle);
          errors++;
        end
        if (int'(al_word) != (s.first_word & 3)) begin report("al_word", int'(al_word), s.first_word & 3); errors++; end
        if (int'(al_last) != s.al_last) begin report("al_last", int'(al_last), s.al_last); errors++; end
        for (int k = 0; k < s.bl_count; k++) begin
          if (int'($signed(al_pos[k])) != s.al_pos[k]) begin report($sformatf("al_pos[%0d]", k), int'($signed(al_pos[k])), s.al_pos[k]); errors++; end
        end
      end
      // Interpolator step
      if (st_valid && expected.size() == 0) begin
        $display("ERROR: cycle %0d unexpected step", cycle);
        errors++;
      end else if (st_valid) begin
        automatic step_t s = expected.pop_front();
        if (first_issue < 0) first_issue = cycle - 3;
        issue_cycle.push_back(cycle - 3);
        if (st_fetch != s.fetch) begin report("st_fetch", int'(st_fetch), int'(s.fetch)); errors++; end
        if (st_emit != s.emit) begin report("st_emit", int'(st_emit), int'(s.emit)); errors++; end
        if (al_cycle.size() == 0 || al_cycle.pop_front() != cycle - 1) begin
          $display("ERROR: cycle %0d step %0d (fetch %0d) without aligner control in the cycle before", cycle, st_seen, s.fetch);
          errors++;
        end
        if (int'(st_hfilter) != s.hfilter) begin report("st_hfilter", int'(st_hfilter), s.hfilter); errors++; end
        for (int k = 0; k < s.bl_count; k++) begin
          if (int'(st_hphase[k]) != s.hphase[k]) begin report($sformatf("st_hphase[%0d]", k), int'(st_hphase[k]), s.hphase[k]); errors++; end
        end
        if (s.fetch) begin
          refresh_run = 0;
        end else begin
          refresh_steps++;
          refresh_run++;
          if (refresh_run > refresh_longest) refresh_longest = refresh_run;
        end
        if (s.emit) begin
          if (int'(st_vfilter) != s.vfilter) begin report("st_vfilter", int'(st_vfilter), s.vfilter); errors++; end
          if (int'(st_vphase) != s.vphase) begin report("st_vphase", int'(st_vphase), s.vphase); errors++; end
        end
        if ((cycle - 3 - first_issue) % 2 != 0 && LANES != 8) begin
          $display("ERROR: cycle %0d step issued on an odd cycle", cycle - 3);
          errors++;
        end
        st_seen++;
      end
      // Blender step
      if (bl_valid) begin
        automatic step_t s = expected_bl.pop_front();
        automatic int index = (int'(bl_plane) == 0) ? int'(bl_row) : 64 + 32 * (int'(bl_plane) - 1) + int'(bl_row);
        if (int'(bl_plane) != s.plane) begin report("bl_plane", int'(bl_plane), s.plane); errors++; end
        if (int'(bl_row) != s.bl_row) begin report("bl_row", int'(bl_row), s.bl_row); errors++; end
        if (int'(bl_word) != s.bl_word) begin report("bl_word", int'(bl_word), s.bl_word); errors++; end
        if (int'(bl_first) != s.bl_first) begin report("bl_first", int'(bl_first), s.bl_first); errors++; end
        if (int'(bl_count) != s.bl_count) begin report("bl_count", int'(bl_count), s.bl_count); errors++; end
        if (bl_left != s.bl_left) begin report("bl_left", int'(bl_left), int'(s.bl_left)); errors++; end
        if (int'(bl_len_log2) != s.bl_len_log2) begin report("bl_len_log2", int'(bl_len_log2), s.bl_len_log2); errors++; end
        if (int'(bl_dist) != s.bl_dist) begin report("bl_dist", int'(bl_dist), s.bl_dist); errors++; end
        if (row_state[index] != 1) begin
          $display("ERROR: cycle %0d blend of row %0d in state %0d", cycle, index, row_state[index]);
          errors++;
        end
        if (cycle - row_last_blend[index] <= 5 && last_blend_word[index] == int'(bl_word)) begin
          $display("ERROR: cycle %0d blend of row %0d word %0d %0d cycles after the previous one (step %0d, left %0d dist %0d)",
                   cycle, index, bl_word, cycle - row_last_blend[index], bl_seen, bl_left, bl_dist);
          errors++;
        end
        row_last_blend[index] = cycle;
        last_blend_word[index] = int'(bl_word);
        bl_seen++;
        // Buffer port use: held read at the end of T + 8, write at the end of T + 13
        begin
          automatic int sram = (int'(bl_plane) == 0) ? int'(bl_row) % 2 : 2;
          if (port_use.exists(sram * 1000000 + cycle) || port_use.exists(sram * 1000000 + cycle + 5)) begin
            $display("ERROR: cycle %0d blend accesses of SRAM %0d meet", cycle, sram);
            errors++;
          end
          port_use[sram * 1000000 + cycle] = 1;
          port_use[sram * 1000000 + cycle + 5] = 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    int gaps;
    int cycles_per_unit;
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    while (units_read < expected_units && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (units_read != expected_units) begin
      $display("ERROR: %0d of %0d units sent by cycle %0d", units_read, expected_units, cycle);
      errors++;
    end
    if (expected.size() != 0 || expected_bl.size() != 0 || expected_rd.size() != 0) begin
      $display("ERROR: %0d steps, %0d blends, %0d reads not issued", expected.size(), expected_bl.size(), expected_rd.size());
      errors++;
    end
    if (int'(mismatch_count) != expected_mismatches || mismatch != (expected_mismatches != 0)) begin
      $display("ERROR: mismatch count %0d sticky %0d, expected %0d", mismatch_count, mismatch, expected_mismatches);
      errors++;
    end
    if (copies != 1 + (SCENARIO != 0 ? 1 : 0) || invalidations != copies) begin
      $display("ERROR: %0d copies and %0d invalidations", copies, invalidations);
      errors++;
    end
    $display("steps %0d, blends %0d, lookups %0d, misses %0d, cycles %0d", st_seen, bl_seen, lookups, misses, cycle);
    $display("refresh steps %0d of %0d expected, %0d refresh reads, longest run %0d", refresh_steps, expected_refresh,
             refresh_reads, refresh_longest);
    // The mixed scenario has references 1:2, 1:4 and 1:16 high
    if (SCENARIO != 0 && (refresh_steps == 0 || refresh_reads == 0 || refresh_longest < 3)) begin
      $display("ERROR: the scaled references gave %0d refresh steps, %0d refresh reads, longest run %0d",
               refresh_steps, refresh_reads, refresh_longest);
      errors++;
    end
    if (SCENARIO == 0 && unit_done_cycle.size() >= 4) begin
      gaps = unit_done_cycle.size() - 2;
      cycles_per_unit = (unit_done_cycle[unit_done_cycle.size() - 1] - unit_done_cycle[1]) / gaps;
      $display("FIGURE unit_cycles %0d (steps per unit %0d, ideal %0d)", cycles_per_unit,
               expected_unit_steps[0], expected_unit_steps[0] * ((LANES == 8) ? 1 : 2));
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
