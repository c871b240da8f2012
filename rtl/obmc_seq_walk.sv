// Strip walker and issue stage of the sequencer.
// The strip preparer cuts the job in the setup register into strips of at
// most SW columns that stay inside one buffer word, and works out the
// horizontal side of each strip once: tap positions, phases, the words and
// lines it reads and the bank pattern. Two strip entries let the next strip
// be ready while the current one is walked. The step generator walks a strip
// row by row, and each step passes a lookup stage and an issue stage. Every
// step reads a reference row. An output row that needs no new row reads the
// newest row of its window again (a refresh step), so that each emitting step
// has a read of its own. The issue stage is the only place that waits: a step
// that finds a line absent,
// its buffer row not held, or the wrong cycle parity is looked up again. At
// eight lanes a luma step whose attempt would fall on the wrong parity is moved
// by a cycle as it enters the issue stage.
module obmc_seq_walk #(
  parameter int LANES = 4,
  localparam int SW = (LANES >= 4) ? 8 : 4
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic cfg_loaded,

  // Job register of the setup
  input  logic job_valid,
  output logic job_take,
  input  logic [1:0] job_plane,
  input  logic job_left,
  input  logic [2:0] job_ref,
  input  logic [2:0] job_hfilter,
  input  logic [2:0] job_vfilter,
  input  logic [2:0] job_len_log2,
  input  logic [6:0] job_pred_w,
  input  logic [6:0] job_pred_h,
  input  logic [5:0] job_buf_col,
  input  logic [5:0] job_buf_row,
  input  logic signed [26:0] job_start_x,
  input  logic [11:0] job_step_x,
  input  logic [13:0] job_last_x,
  input  logic [9:0] job_frac_y,
  input  logic signed [16:0] job_base_y,
  input  logic [11:0] job_step_y,
  input  logic [13:0] job_last_y,

  // Reference cache
  output logic lk_valid,
  output logic [27:0] lk_key,
  output logic [7:0][3:0][5:0] lk_set,
  input  logic lk_hit,
  input  logic [1:0] lk_way,
  output logic [3:0] rd_en,
  output logic [7:0] rd_addr [4],
  output logic al_valid,
  output logic [1:0] al_word,
  output logic [7:0] al_pos [SW],
  output logic [4:0] al_last,

  // Interpolator
  output logic st_valid,
  output logic st_fetch,
  output logic st_emit,
  output logic [2:0] st_hfilter,
  output logic [3:0] st_hphase [SW],
  output logic [2:0] st_vfilter,
  output logic [3:0] st_vphase,

  // Blender
  output logic bl_valid,
  output logic [1:0] bl_plane,
  output logic [5:0] bl_row,
  output logic [2:0] bl_word,
  output logic [2:0] bl_first,
  output logic [3:0] bl_count,
  output logic bl_left,
  output logic [2:0] bl_len_log2,
  output logic [4:0] bl_dist,

  // Buffer rows and progress
  input  logic [127:0] row_held,
  output logic issue_valid,
  output logic [1:0] issue_plane,
  output logic [5:0] issue_bound,
  output logic idle
);

  localparam int SW_LOG2 = (SW == 8) ? 3 : 2;

  // ---------------------------------------------------------------------------
  // Strip preparation

  typedef enum logic [2:0] {
    P_IDLE,
    P_INIT,
    P_POSITION,
    P_CLAMP,
    P_PATTERN
  } prep_state_t;

  prep_state_t prep_state;
  logic [6:0] prep_col;
  logic signed [26:0] prep_base;
  logic [14:0] step_multiple [SW+1];
  logic [1:0] entry_valid;
  logic prep_entry;
  logic prep_write;
  logic prep_last;

  // Strip columns: inside the job and inside one group of SW columns
  logic [6:0] strip_col;
  logic [6:0] strip_group_end;
  logic [6:0] job_end;
  logic [6:0] strip_end;
  logic [3:0] strip_count;

  assign strip_col = {1'b0, job_buf_col} + prep_col;
  assign strip_group_end = (strip_col & ~7'(SW - 1)) + 7'(SW);
  assign job_end = {1'b0, job_buf_col} + job_pred_w;
  assign strip_end = (strip_group_end < job_end) ? strip_group_end : job_end;
  assign strip_count = 4'(strip_end - strip_col);

  // Multiples of the horizontal step, once per job
  logic multiple_clk;

  obmc_clock_gate u_multiple_gate (
    .clk(clk),
    .enable(prep_state == P_INIT),
    .test_enable(test_enable),
    .gated_clk(multiple_clk)
  );

  always_ff @(posedge multiple_clk) begin
    for (int k = 0; k <= SW; k++) begin
      step_multiple[k] <= 15'(job_step_x * 15'(k));
    end
  end

  // Tap-0 positions and phases of the strip columns
  logic signed [16:0] position [SW];
  logic [3:0] phase [SW];
  logic [3:0] position_count;
  logic [5:0] position_col;
  logic position_last;
  logic position_clk;

  obmc_clock_gate u_position_gate (
    .clk(clk),
    .enable(prep_state == P_POSITION),
    .test_enable(test_enable),
    .gated_clk(position_clk)
  );

  always_ff @(posedge position_clk) begin
    for (int k = 0; k < SW; k++) begin
      logic signed [26:6] sum;
      sum = 21'((prep_base + $signed({12'd0, step_multiple[k]})) >>> 6);
      position[k] <= sum[26:10];
      phase[k] <= sum[9:6];
    end
    position_count <= strip_count;
    position_col <= prep_col[5:0];
    position_last <= strip_end == job_end;
  end

  // First and last word read, clamped to the frame
  logic signed [16:0] position_end;
  logic [13:0] first_sample;
  logic [13:0] last_sample;
  logic [10:0] first_word;
  logic [10:0] last_word;
  logic clamp_clk;

  function automatic logic [13:0] clamp_column(input logic signed [16:0] value, input logic [13:0] last);
    if (value < 0) begin
      clamp_column = '0;
    end else if (value > $signed({3'b000, last})) begin
      clamp_column = last;
    end else begin
      clamp_column = value[13:0];
    end
  endfunction

  assign position_end = position[position_count[SW_LOG2-1:0] - 1'b1] + 17'sd7;

  obmc_clock_gate u_clamp_gate (
    .clk(clk),
    .enable(prep_state == P_CLAMP),
    .test_enable(test_enable),
    .gated_clk(clamp_clk)
  );

  always_ff @(posedge clamp_clk) begin
    first_word <= clamp_column(position[0], job_last_x)[13:3];
    last_word <= clamp_column(position_end, job_last_x)[13:3];
  end

  assign first_sample = {first_word, 3'b000};
  assign last_sample = job_last_x - first_sample;

  // Strip entries
  typedef struct packed {
    logic [1:0] plane;
    logic [2:0] ref_index;
    logic left;
    logic [2:0] hfilter;
    logic [2:0] vfilter;
    logic [2:0] len_log2;
    logic [5:0] bound;
    logic [9:0] frac_y;
    logic signed [16:0] base_y;
    logic [11:0] step_y;
    logic [13:0] last_y;
    logic [6:0] pred_h;
    logic [5:0] buf_row;
    logic [8:0] line_a;
    logic [8:0] line_b;
    logic two_lines;
    logic [3:0] enable;
    logic [3:0] bank_b;
    logic [1:0] al_word;
    logic [4:0] al_last;
    logic [SW-1:0][7:0] al_pos;
    logic [SW-1:0][3:0] hphase;
    logic [2:0] bl_word;
    logic [2:0] bl_first;
    logic [3:0] bl_count;
    logic [4:0] col;
  } strip_t;

  strip_t e [2];

  logic [1:0] word_span;
  logic [5:0] plane_col;

  assign word_span = (last_word - first_word > 11'd3) ? 2'd3 : 2'(last_word - first_word);
  assign plane_col = job_buf_col + position_col;
  assign prep_write = prep_state == P_PATTERN && !entry_valid[prep_entry];
  assign prep_last = position_last;

  for (genvar s = 0; s < 2; s++) begin : g_entry
    logic entry_clk;
    strip_t stored;

    obmc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(prep_write && prep_entry == s),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored.plane <= job_plane;
      stored.ref_index <= job_ref;
      stored.left <= job_left;
      stored.hfilter <= job_hfilter;
      stored.vfilter <= job_vfilter;
      stored.len_log2 <= job_len_log2;
      stored.bound <= job_left ? job_buf_row : 6'd0;
      stored.frac_y <= job_frac_y;
      stored.base_y <= job_base_y;
      stored.step_y <= job_step_y;
      stored.last_y <= job_last_y;
      stored.pred_h <= job_pred_h;
      stored.buf_row <= job_buf_row;
      stored.line_a <= first_word[10:2];
      stored.line_b <= last_word[10:2];
      stored.two_lines <= first_word[10:2] != last_word[10:2];
      stored.al_word <= first_word[1:0];
      stored.al_last <= (last_sample > 14'd31) ? 5'd31 : last_sample[4:0];
      for (int b = 0; b < 4; b++) begin
        logic [1:0] distance;
        distance = 2'(b) - first_word[1:0];
        stored.enable[b] <= distance <= word_span;
        stored.bank_b[b] <= 2'(b) < first_word[1:0];
      end
      for (int k = 0; k < SW; k++) begin
        logic signed [17:0] relative;
        relative = 18'(position[k]) - $signed({4'b0000, first_sample});
        if (relative < -18'sd8) begin
          stored.al_pos[k] <= -8'sd8;
        end else if (relative > 18'sd40) begin
          stored.al_pos[k] <= 8'sd40;
        end else begin
          stored.al_pos[k] <= relative[7:0];
        end
        stored.hphase[k] <= phase[k];
      end
      stored.bl_word <= plane_col[5:3];
      stored.bl_first <= plane_col[2:0];
      stored.bl_count <= position_count;
      stored.col <= position_col[4:0];
    end

    assign e[s] = stored;
  end

  // Preparation sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      prep_state <= P_IDLE;
      prep_entry <= 1'b0;
      prep_col <= '0;
    end else begin
      case (prep_state)
        P_IDLE: begin
          if (job_valid) begin
            prep_state <= P_INIT;
          end
        end
        P_INIT: begin
          prep_state <= P_POSITION;
          prep_col <= '0;
        end
        P_POSITION: begin
          prep_state <= P_CLAMP;
          prep_col <= prep_col + 7'(strip_count);
        end
        P_CLAMP: begin
          prep_state <= P_PATTERN;
        end
        P_PATTERN: begin
          if (prep_write) begin
            prep_entry <= !prep_entry;
            prep_state <= prep_last ? P_IDLE : P_POSITION;
          end
        end
        default: begin
          prep_state <= P_IDLE;
        end
      endcase
    end
  end

  assign job_take = prep_write && prep_last;

  // Position of strip column 0, biased by three samples for tap 0. It moves on
  // to the next strip in P_CLAMP, from the strip count registered in
  // P_POSITION, so the strip arithmetic and this add are not in one cycle.
  // Only P_POSITION reads it.
  logic base_clk;

  obmc_clock_gate u_base_gate (
    .clk(clk),
    .enable(prep_state == P_INIT || prep_state == P_CLAMP),
    .test_enable(test_enable),
    .gated_clk(base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (prep_state == P_INIT) begin
      prep_base <= job_start_x - 27'sd3072;
    end else begin
      prep_base <= prep_base + $signed({12'd0, step_multiple[position_count[SW_LOG2:0]]});
    end
  end

  // ---------------------------------------------------------------------------
  // Step generator

  logic gen_tag;
  logic [7:0] gen_fetched;
  logic [5:0] gen_row;
  logic [17:0] gen_phase_pos;
  logic gen_fresh;
  logic [17:0] gen_position;
  logic gen_valid;
  logic gen_take;

  logic [7:0] gen_needed;
  logic gen_fetch;
  logic gen_emit;
  logic gen_last;
  logic signed [17:0] gen_ref_sum;
  logic [13:0] gen_ref_row;
  logic [13:0] gen_read_row;
  logic [5:0] gen_buf_row;

  assign gen_valid = entry_valid[gen_tag];
  assign gen_position = gen_fresh ? {8'd0, e[gen_tag].frac_y} : gen_phase_pos;
  assign gen_needed = gen_position[17:10] + 8'd8;
  assign gen_fetch = gen_fetched < gen_needed;
  assign gen_emit = (gen_fetched + 8'(gen_fetch)) == gen_needed;
  assign gen_last = gen_emit && ({1'b0, gen_row} == e[gen_tag].pred_h - 7'd1);
  assign gen_ref_sum = 18'(e[gen_tag].base_y) + $signed({10'd0, gen_fetched});
  assign gen_buf_row = e[gen_tag].buf_row + gen_row;

  always_comb begin
    if (gen_ref_sum < 0) begin
      gen_ref_row = '0;
    end else if (gen_ref_sum > $signed({4'b0000, e[gen_tag].last_y})) begin
      gen_ref_row = e[gen_tag].last_y;
    end else begin
      gen_ref_row = gen_ref_sum[13:0];
    end
  end

  // Lookup and issue stages
  logic ls_valid;
  logic ls_tag;
  logic ls_fetch;
  logic ls_emit;
  logic ls_last;
  logic [13:0] ls_ref_row;
  logic [4:0] ls_out_row;
  logic [5:0] ls_buf_row;
  logic [3:0] ls_vphase;

  // A refresh step reads the row of the step before it, which is never in
  // another strip because a strip starts with a fetch.
  assign gen_read_row = gen_fetch ? gen_ref_row : ls_ref_row;

  logic is_valid;
  logic is_tag;
  logic is_fetch;
  logic is_emit;
  logic is_last;
  logic [13:0] is_ref_row;
  logic [4:0] is_out_row;
  logic [5:0] is_buf_row;
  logic [3:0] is_vphase;

  logic cycle_odd;
  logic lookup_b;
  logic replay;
  logic a_for_issue;
  logic a_hit;
  logic [1:0] a_way;

  // Issue decision
  logic attempt;
  logic lines_ok;
  logic [6:0] held_index;
  logic held_ok;
  logic parity_ok;
  logic issue;
  logic fail;
  logic advance;
  logic ls_load;

  assign held_index = (e[is_tag].plane == 2'd0) ? {1'b0, is_buf_row} : {1'b1, e[is_tag].plane[1], is_buf_row[4:0]};
  assign attempt = !lookup_b && is_valid && a_for_issue;
  assign lines_ok = a_hit && (!e[is_tag].two_lines || lk_hit);
  assign held_ok = !is_emit || row_held[held_index];

  // At eight lanes a luma blend goes on the parity of its SRAM
  if (LANES == 8) begin : g_parity
    assign parity_ok = !(is_emit && e[is_tag].plane == 2'd0) || (is_buf_row[0] == cycle_odd);
  end else begin : g_parity
    assign parity_ok = !cycle_odd;
  end

  assign issue = attempt && lines_ok && held_ok && parity_ok && cfg_loaded;
  assign fail = attempt && !issue;

  // At eight lanes advance is set with the slot pairs below
  if (LANES != 8) begin : g_advance
    assign advance = !lookup_b && (!is_valid || issue);
  end

  assign ls_load = !ls_valid || (advance && ls_valid);
  assign gen_take = ls_load && gen_valid;

  // Generator state
  always_ff @(posedge clk) begin
    if (reset) begin
      gen_tag <= 1'b0;
      gen_fresh <= 1'b1;
      gen_fetched <= '0;
      gen_row <= '0;
    end else if (gen_take) begin
      if (gen_last) begin
        gen_tag <= !gen_tag;
        gen_fresh <= 1'b1;
        gen_fetched <= '0;
        gen_row <= '0;
      end else begin
        gen_fresh <= 1'b0;
        gen_fetched <= gen_fetched + 8'(gen_fetch);
        if (gen_emit) begin
          gen_row <= gen_row + 6'd1;
        end
      end
    end
  end

  logic phase_clk;

  obmc_clock_gate u_phase_gate (
    .clk(clk),
    .enable(gen_take),
    .test_enable(test_enable),
    .gated_clk(phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    gen_phase_pos <= gen_emit ? gen_position + {6'd0, e[gen_tag].step_y} : gen_position;
  end

  // Entry bookkeeping: an entry is free once its last step has issued
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (prep_write && prep_entry == s[0]) begin
          entry_valid[s] <= 1'b1;
        end else if (issue && is_last && is_tag == s[0]) begin
          entry_valid[s] <= 1'b0;
        end
      end
    end
  end

  // Stage registers
  logic ls_clk;
  logic is_clk;

  obmc_clock_gate u_ls_gate (
    .clk(clk),
    .enable(gen_take),
    .test_enable(test_enable),
    .gated_clk(ls_clk)
  );

  always_ff @(posedge ls_clk) begin
    ls_tag <= gen_tag;
    ls_fetch <= gen_fetch;
    ls_emit <= gen_emit;
    ls_last <= gen_last;
    ls_ref_row <= gen_read_row;
    ls_out_row <= gen_row[4:0];
    ls_buf_row <= gen_buf_row;
    ls_vphase <= gen_position[9:6];
  end

  obmc_clock_gate u_is_gate (
    .clk(clk),
    .enable(advance && ls_valid),
    .test_enable(test_enable),
    .gated_clk(is_clk)
  );

  always_ff @(posedge is_clk) begin
    is_tag <= ls_tag;
    is_fetch <= ls_fetch;
    is_emit <= ls_emit;
    is_last <= ls_last;
    is_ref_row <= ls_ref_row;
    is_out_row <= ls_out_row;
    is_buf_row <= ls_buf_row;
    is_vphase <= ls_vphase;
  end

  // Lookup slots: line A of a step in the cycle before its issue slot pair
  // starts, line B in the second cycle of the pair
  logic lookup_b_next;
  logic replay_next;
  logic is_valid_next;
  logic is_tag_next;
  logic [13:0] is_ref_row_next;
  logic ls_valid_next;
  logic key_valid_next;
  logic key_tag_next;
  logic key_line_b_next;
  logic [13:0] key_row_next;

  assign ls_valid_next = gen_take || (ls_valid && !advance);
  assign is_valid_next = advance ? ls_valid : (is_valid && !issue);
  assign is_tag_next = advance ? ls_tag : is_tag;
  assign is_ref_row_next = advance ? ls_ref_row : is_ref_row;

  // At eight lanes a luma row is judged on its parity as it enters the issue
  // stage, two cycles ahead of its attempt, because a miss found at the attempt
  // costs the slot pair already spent and a replay. The row stays in the lookup
  // stage for a cycle and looks up line A again, so it attempts three cycles
  // after the last issue.
  if (LANES == 8) begin : g_slots
    logic entering;
    logic realign;

    assign entering = !lookup_b && (!is_valid || issue);
    assign realign = entering && ls_valid && ls_emit && e[ls_tag].plane == 2'd0 && ls_buf_row[0] != cycle_odd;
    assign advance = entering && !realign;
    assign lookup_b_next = !lookup_b && !(fail && !parity_ok) && !realign;
  end else begin : g_slots
    // A parity miss shifts the slot pair by one cycle instead of two
    assign lookup_b_next = !lookup_b && !(fail && !parity_ok);
  end
  assign replay_next = fail || (replay && lookup_b);

  always_comb begin
    if (lookup_b_next) begin
      key_valid_next = is_valid_next && e[is_tag_next].two_lines;
      key_tag_next = is_tag_next;
      key_line_b_next = 1'b1;
      key_row_next = is_ref_row_next;
    end else if (replay_next) begin
      key_valid_next = is_valid_next;
      key_tag_next = is_tag_next;
      key_line_b_next = 1'b0;
      key_row_next = is_ref_row_next;
    end else if (gen_take) begin
      key_valid_next = 1'b1;
      key_tag_next = gen_tag;
      key_line_b_next = 1'b0;
      key_row_next = gen_read_row;
    end else begin
      key_valid_next = ls_valid_next;
      key_tag_next = ls_tag;
      key_line_b_next = 1'b0;
      key_row_next = ls_ref_row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ls_valid <= 1'b0;
      is_valid <= 1'b0;
      cycle_odd <= 1'b0;
      lookup_b <= 1'b0;
      replay <= 1'b0;
      a_for_issue <= 1'b0;
      a_hit <= 1'b0;
      lk_valid <= 1'b0;
    end else begin
      ls_valid <= ls_valid_next;
      is_valid <= is_valid_next;
      cycle_odd <= !cycle_odd;
      lookup_b <= lookup_b_next;
      replay <= replay_next;
      lk_valid <= key_valid_next;
      if (lookup_b) begin
        a_hit <= lk_hit;
      end else begin
        a_for_issue <= replay ? 1'b1 : (advance && ls_valid);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_b) begin
      a_way <= lk_way;
    end
  end

  always_ff @(posedge clk) begin
    lk_key <= {e[key_tag_next].ref_index, e[key_tag_next].plane, key_row_next,
               key_line_b_next ? e[key_tag_next].line_b : e[key_tag_next].line_a};
  end

  // Set index of the key again, one copy for each tag group and way, because
  // the six index bits alone would drive every set of the array.
  logic [1:0] line_next;

  assign line_next = key_line_b_next ? e[key_tag_next].line_b[1:0] : e[key_tag_next].line_a[1:0];

  for (genvar g = 0; g < 8; g++) begin : g_group
    for (genvar w = 0; w < 4; w++) begin : g_set
      logic [5:0] set_replica;

      always_ff @(posedge clk) begin
        set_replica <= {key_row_next[3:0], line_next};
      end

      assign lk_set[g][w] = set_replica;
    end
  end

  // Bank reads in the issue cycle
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rd_en[b] = issue && e[is_tag].enable[b];
      if (e[is_tag].bank_b[b]) begin
        rd_addr[b] = {is_ref_row[3:0], e[is_tag].line_b[1:0], lk_way};
      end else begin
        rd_addr[b] = {is_ref_row[3:0], e[is_tag].line_a[1:0], a_way};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor pipeline after issue

  logic [8:1] d_valid;
  logic [3:1] d_fetch;
  logic [8:1] d_emit;
  logic [1:0] d_al_word [1:2];
  logic [4:0] d_al_last [1:2];
  logic [SW-1:0][7:0] d_al_pos [1:2];
  logic [2:0] d_hfilter [1:3];
  logic [SW-1:0][3:0] d_hphase [1:3];
  logic [2:0] d_vfilter [1:3];
  logic [3:0] d_vphase [1:3];
  logic [1:0] d_plane [1:8];
  logic [5:0] d_row [1:8];
  logic [2:0] d_word [1:8];
  logic [2:0] d_first [1:8];
  logic [3:0] d_count [1:8];
  logic d_left [1:8];
  logic [2:0] d_len_log2 [1:8];
  logic [4:0] d_dist [1:8];

  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= '0;
    end else begin
      d_valid <= {d_valid[7:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    d_fetch[1] <= is_fetch;
    d_emit[1] <= is_emit;
    d_al_word[1] <= e[is_tag].al_word;
    d_al_last[1] <= e[is_tag].al_last;
    d_al_pos[1] <= e[is_tag].al_pos;
    d_hfilter[1] <= e[is_tag].hfilter;
    d_hphase[1] <= e[is_tag].hphase;
    d_vfilter[1] <= e[is_tag].vfilter;
    d_vphase[1] <= is_vphase;
    d_plane[1] <= e[is_tag].plane;
    d_row[1] <= is_buf_row;
    d_word[1] <= e[is_tag].bl_word;
    d_first[1] <= e[is_tag].bl_first;
    d_count[1] <= e[is_tag].bl_count;
    d_left[1] <= e[is_tag].left;
    d_len_log2[1] <= e[is_tag].len_log2;
    d_dist[1] <= e[is_tag].left ? e[is_tag].col : is_out_row;

    d_fetch[3:2] <= d_fetch[2:1];
    d_al_word[2] <= d_al_word[1];
    d_al_last[2] <= d_al_last[1];
    d_al_pos[2] <= d_al_pos[1];
    for (int i = 2; i <= 3; i++) begin
      d_hfilter[i] <= d_hfilter[i-1];
      d_hphase[i] <= d_hphase[i-1];
      d_vfilter[i] <= d_vfilter[i-1];
      d_vphase[i] <= d_vphase[i-1];
    end
    for (int i = 2; i <= 8; i++) begin
      d_emit[i] <= d_emit[i-1];
      d_plane[i] <= d_plane[i-1];
      d_row[i] <= d_row[i-1];
      d_word[i] <= d_word[i-1];
      d_first[i] <= d_first[i-1];
      d_count[i] <= d_count[i-1];
      d_left[i] <= d_left[i-1];
      d_len_log2[i] <= d_len_log2[i-1];
      d_dist[i] <= d_dist[i-1];
    end
  end

  assign al_valid = d_valid[2];
  assign al_word = d_al_word[2];
  for (genvar k = 0; k < SW; k++) begin : g_columns
    assign al_pos[k] = d_al_pos[2][k];
    assign st_hphase[k] = d_hphase[3][k];
  end
  assign al_last = d_al_last[2];

  assign st_valid = d_valid[3];
  assign st_fetch = d_fetch[3];
  assign st_emit = d_emit[3];
  assign st_hfilter = d_hfilter[3];
  assign st_vfilter = d_vfilter[3];
  assign st_vphase = d_vphase[3];

  assign bl_valid = d_valid[8] && d_emit[8];
  assign bl_plane = d_plane[8];
  assign bl_row = d_row[8];
  assign bl_word = d_word[8];
  assign bl_first = d_first[8];
  assign bl_count = d_count[8];
  assign bl_left = d_left[8];
  assign bl_len_log2 = d_len_log2[8];
  assign bl_dist = d_dist[8];

  // Progress for the row flags
  assign issue_valid = issue;
  assign issue_plane = e[is_tag].plane;
  assign issue_bound = e[is_tag].bound;

  assign idle = prep_state == P_IDLE && entry_valid == 2'b00 && !ls_valid && !is_valid;

  // ---------------------------------------------------------------------------
  // Hazard checks

  logic [5:1] blend_recent;
  logic [10:0] blend_word [1:5];

  always_ff @(posedge clk) begin
    if (reset) begin
      blend_recent <= '0;
    end else begin
      blend_recent <= {blend_recent[4:1], issue && is_emit};
    end
    blend_word[1] <= {e[is_tag].plane, is_buf_row, e[is_tag].bl_word};
    for (int i = 2; i <= 5; i++) begin
      blend_word[i] <= blend_word[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && issue && is_emit) begin
      for (int i = 1; i <= 5; i++) begin
        assert (!(blend_recent[i] && blend_word[i] == {e[is_tag].plane, is_buf_row, e[is_tag].bl_word}));
      end
      assert (row_held[held_index]);
    end
  end

endmodule
