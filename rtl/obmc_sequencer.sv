// Sequencer: command pairing, frame start, job setup, strip walk and issue.
// Pairing runs ahead and fills the unit queues. The engine takes the engine
// queue in order: a frame marker waits for the copy of the configuration and
// the cache invalidation and then computes the scale factors, and a unit is
// set up job by job and walked strip by strip. Each buffer row of the unit is
// marked final once the steps that blend it have written, and the engine
// leaves a unit only when all of its rows are final.
module obmc_sequencer #(
  parameter int LANES = 4,
  localparam int SW = (LANES >= 4) ? 8 : 4
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // Commands, from the skid buffer
  input  logic cmd_in_valid,
  output logic cmd_in_ready,
  input  logic [63:0] cmd_in_data,

  // Record queue of the scanner
  input  logic nq_valid,
  output logic nq_pop,
  input  logic nq_frame,
  input  logic [12:0] nq_width_m1,
  input  logic [12:0] nq_height_m1,
  input  logic [4:0] nq_size,
  input  logic [10:0] nq_mi_row,
  input  logic [9:0] nq_mi_col_tile,
  input  logic [10:0] nq_mi_col,
  input  logic [3:0] nq_above,
  input  logic [3:0] nq_left,
  input  obmc_pkg::neighbor_t nq_nb [8],

  // Unit queues of the prediction buffer
  output logic wu_valid,
  output logic [6:0] wu_uw,
  output logic [6:0] wu_uh,
  output logic wu_last,
  input  logic wu_pop,
  output logic ru_valid,
  output logic [6:0] ru_uw,
  output logic [6:0] ru_uh,
  output logic ru_last,
  input  logic ru_pop,

  // Configuration copy
  output logic copy_req,
  input  logic copy_done,
  input  logic [13:0] cfg_width_m1 [7],
  input  logic [13:0] cfg_height_m1 [7],

  // Reference cache
  output logic inv_req,
  input  logic inv_done,
  output logic lk_valid,
  output logic [27:0] lk_key,
  output logic [7:0][3:0][5:0] lk_set,
  input  logic lk_hit,
  input  logic [1:0] lk_way,
  input  logic lk_miss,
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

  // Row flags
  input  logic [127:0] row_held,
  output logic fin_valid,
  output logic [6:0] fin_index,

  // Status
  output logic [31:0] mismatch_count,
  output logic mismatch
);

  // Pairing
  logic eq_valid;
  logic eq_frame;
  logic [12:0] eq_width_m1;
  logic [12:0] eq_height_m1;
  logic eq_bypass;
  logic eq_slot;
  logic eq_ux;
  logic eq_uy;
  logic [6:0] eq_uh;
  logic eq_last;
  logic eq_pop;
  logic slot_release;
  logic [4:0] slot_size [2];
  logic [10:0] slot_mi_row [2];
  logic [10:0] slot_mi_col [2];
  logic [3:0] slot_above [2];
  logic [3:0] slot_left [2];
  obmc_pkg::neighbor_t slot_nb [2][8];

  // Engine
  typedef enum logic [2:0] {
    E_IDLE,
    E_COPY,
    E_DIVIDE,
    E_UNIT,
    E_FINAL
  } engine_state_t;

  engine_state_t engine_state;
  engine_state_t engine_next;
  logic copy_seen;
  logic inv_seen;
  logic unit_bypass;
  logic unit_slot;
  logic unit_ux;
  logic unit_uy;
  logic [6:0] unit_uh;
  logic unit_last;
  logic unit_start;
  logic unit_clk;
  logic cfg_loaded;

  obmc_seq_pair u_pair (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .cmd_in_valid(cmd_in_valid),
    .cmd_in_ready(cmd_in_ready),
    .cmd_in_data(cmd_in_data),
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
    .nq_nb(nq_nb),
    .wu_valid(wu_valid),
    .wu_uw(wu_uw),
    .wu_uh(wu_uh),
    .wu_last(wu_last),
    .wu_pop(wu_pop),
    .ru_valid(ru_valid),
    .ru_uw(ru_uw),
    .ru_uh(ru_uh),
    .ru_last(ru_last),
    .ru_pop(ru_pop),
    .eq_valid(eq_valid),
    .eq_frame(eq_frame),
    .eq_width_m1(eq_width_m1),
    .eq_height_m1(eq_height_m1),
    .eq_bypass(eq_bypass),
    .eq_slot(eq_slot),
    .eq_ux(eq_ux),
    .eq_uy(eq_uy),
    .eq_uh(eq_uh),
    .eq_last(eq_last),
    .eq_pop(eq_pop),
    .slot_release(slot_release),
    .slot_release_id(unit_slot),
    .slot_size(slot_size),
    .slot_mi_row(slot_mi_row),
    .slot_mi_col(slot_mi_col),
    .slot_above(slot_above),
    .slot_left(slot_left),
    .slot_nb(slot_nb),
    .mismatch_count(mismatch_count),
    .mismatch(mismatch)
  );

  // Unit in hand
  assign unit_start = engine_state == E_IDLE && eq_valid && !eq_frame;

  obmc_clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_start),
    .test_enable(test_enable),
    .gated_clk(unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    unit_bypass <= eq_bypass;
    unit_slot <= eq_slot;
    unit_ux <= eq_ux;
    unit_uy <= eq_uy;
    unit_uh <= eq_uh;
    unit_last <= eq_last;
  end

  // Scale factors, AV1 specification, section 7.11.3.3
  logic [2:0] divide_index;
  logic divide_running;
  logic divide_start;
  logic divide_done;
  logic divide_done_x;
  logic divide_done_y;
  logic [13:0] frame_width;
  logic [13:0] frame_height;
  logic [29:0] dividend_x;
  logic [29:0] dividend_y;
  logic [15:0] quotient_x;
  logic [15:0] quotient_y;
  logic [15:0] x_scale [7];
  logic [15:0] y_scale [7];
  logic scale_clk;

  assign frame_width = {1'b0, eq_width_m1} + 14'd1;
  assign frame_height = {1'b0, eq_height_m1} + 14'd1;
  assign dividend_x = {({1'b0, cfg_width_m1[divide_index]} + 15'd1), 14'd0} + {16'd0, frame_width[13:1]};
  assign dividend_y = {({1'b0, cfg_height_m1[divide_index]} + 15'd1), 14'd0} + {16'd0, frame_height[13:1]};
  assign divide_start = engine_state == E_DIVIDE && !divide_running;
  assign divide_done = divide_done_x && divide_done_y;

  obmc_seq_divider u_divide_x (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .start(divide_start),
    .dividend(dividend_x),
    .divisor(frame_width),
    .done(divide_done_x),
    .quotient(quotient_x)
  );

  obmc_seq_divider u_divide_y (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .start(divide_start),
    .dividend(dividend_y),
    .divisor(frame_height),
    .done(divide_done_y),
    .quotient(quotient_y)
  );

  obmc_clock_gate u_scale_gate (
    .clk(clk),
    .enable(divide_done),
    .test_enable(test_enable),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    x_scale[6] <= quotient_x;
    y_scale[6] <= quotient_y;
    for (int i = 0; i < 6; i++) begin
      x_scale[i] <= x_scale[i+1];
      y_scale[i] <= y_scale[i+1];
    end
  end

  // Job setup
  logic unit_jobs_done;
  logic job_valid;
  logic job_take;
  logic [1:0] job_plane;
  logic job_left;
  logic [2:0] job_ref;
  logic [2:0] job_hfilter;
  logic [2:0] job_vfilter;
  logic [2:0] job_len_log2;
  logic [6:0] job_pred_w;
  logic [6:0] job_pred_h;
  logic [5:0] job_buf_col;
  logic [5:0] job_buf_row;
  logic signed [26:0] job_start_x;
  logic [11:0] job_step_x;
  logic [13:0] job_last_x;
  logic [9:0] job_frac_y;
  logic signed [16:0] job_base_y;
  logic [11:0] job_step_y;
  logic [13:0] job_last_y;

  obmc_seq_setup u_setup (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .unit_start(unit_start && !eq_bypass),
    .unit_size(slot_size[unit_slot]),
    .unit_mi_row(slot_mi_row[unit_slot]),
    .unit_mi_col(slot_mi_col[unit_slot]),
    .unit_ux(unit_ux),
    .unit_uy(unit_uy),
    .unit_above(slot_above[unit_slot]),
    .unit_left(slot_left[unit_slot]),
    .unit_nb(slot_nb[unit_slot]),
    .unit_jobs_done(unit_jobs_done),
    .x_scale(x_scale),
    .y_scale(y_scale),
    .cfg_width_m1(cfg_width_m1),
    .cfg_height_m1(cfg_height_m1),
    .job_valid(job_valid),
    .job_take(job_take),
    .job_plane(job_plane),
    .job_left(job_left),
    .job_ref(job_ref),
    .job_hfilter(job_hfilter),
    .job_vfilter(job_vfilter),
    .job_len_log2(job_len_log2),
    .job_pred_w(job_pred_w),
    .job_pred_h(job_pred_h),
    .job_buf_col(job_buf_col),
    .job_buf_row(job_buf_row),
    .job_start_x(job_start_x),
    .job_step_x(job_step_x),
    .job_last_x(job_last_x),
    .job_frac_y(job_frac_y),
    .job_base_y(job_base_y),
    .job_step_y(job_step_y),
    .job_last_y(job_last_y)
  );

  // Strip walk and issue
  logic walk_idle;
  logic issue_valid;
  logic [1:0] issue_plane;
  logic [5:0] issue_bound;

  obmc_seq_walk #(.LANES(LANES)) u_walk (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .cfg_loaded(cfg_loaded),
    .job_valid(job_valid),
    .job_take(job_take),
    .job_plane(job_plane),
    .job_left(job_left),
    .job_ref(job_ref),
    .job_hfilter(job_hfilter),
    .job_vfilter(job_vfilter),
    .job_len_log2(job_len_log2),
    .job_pred_w(job_pred_w),
    .job_pred_h(job_pred_h),
    .job_buf_col(job_buf_col),
    .job_buf_row(job_buf_row),
    .job_start_x(job_start_x),
    .job_step_x(job_step_x),
    .job_last_x(job_last_x),
    .job_frac_y(job_frac_y),
    .job_base_y(job_base_y),
    .job_step_y(job_step_y),
    .job_last_y(job_last_y),
    .lk_valid(lk_valid),
    .lk_key(lk_key),
    .lk_set(lk_set),
    .lk_hit(lk_hit),
    .lk_way(lk_way),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .al_valid(al_valid),
    .al_word(al_word),
    .al_pos(al_pos),
    .al_last(al_last),
    .st_valid(st_valid),
    .st_fetch(st_fetch),
    .st_emit(st_emit),
    .st_hfilter(st_hfilter),
    .st_hphase(st_hphase),
    .st_vfilter(st_vfilter),
    .st_vphase(st_vphase),
    .bl_valid(bl_valid),
    .bl_plane(bl_plane),
    .bl_row(bl_row),
    .bl_word(bl_word),
    .bl_first(bl_first),
    .bl_count(bl_count),
    .bl_left(bl_left),
    .bl_len_log2(bl_len_log2),
    .bl_dist(bl_dist),
    .row_held(row_held),
    .issue_valid(issue_valid),
    .issue_plane(issue_plane),
    .issue_bound(issue_bound),
    .idle(walk_idle)
  );

  // Progress of the unit, seen by the row flags once the last blend before
  // it has written (T + 13), so delayed by 14 cycles from the issue
  localparam int PROGRESS_DELAY = 13;

  logic [7:0] progress;
  logic [7:0] progress_delayed [PROGRESS_DELAY];

  always_ff @(posedge clk) begin
    if (reset || unit_start) begin
      progress <= '0;
      for (int i = 0; i < PROGRESS_DELAY; i++) begin
        progress_delayed[i] <= '0;
      end
    end else begin
      if (engine_state == E_UNIT && engine_next == E_FINAL) begin
        progress <= {2'd3, 6'd0};
      end else if (issue_valid) begin
        progress <= {issue_plane, issue_bound};
      end
      progress_delayed[0] <= progress;
      for (int i = 1; i < PROGRESS_DELAY; i++) begin
        progress_delayed[i] <= progress_delayed[i-1];
      end
    end
  end

  // Row flags, in plane order and row order
  logic [1:0] final_plane;
  logic [5:0] final_row;
  logic [6:0] final_rows;
  logic [6:0] final_index;
  logic [7:0] final_limit;
  logic final_ready;
  logic final_done;

  assign final_limit = progress_delayed[PROGRESS_DELAY-1];
  assign final_rows = (final_plane == 2'd0) ? unit_uh : {1'b0, unit_uh[6:1]};
  assign final_index = (final_plane == 2'd0) ? {1'b0, final_row} : {1'b1, final_plane[1], final_row[4:0]};
  assign final_done = final_plane == 2'd3;
  assign final_ready = engine_state == E_UNIT || engine_state == E_FINAL;

  always_ff @(posedge clk) begin
    if (reset) begin
      final_plane <= 2'd3;
      final_row <= '0;
      fin_valid <= 1'b0;
    end else begin
      fin_valid <= 1'b0;
      if (unit_start) begin
        final_plane <= 2'd0;
        final_row <= '0;
      end else if (final_ready && !final_done && row_held[final_index]
                   && {final_plane, final_row} < final_limit) begin
        fin_valid <= 1'b1;
        if ({1'b0, final_row} == final_rows - 7'd1) begin
          final_plane <= final_plane + 2'd1;
          final_row <= '0;
        end else begin
          final_row <= final_row + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fin_index <= final_index;
  end

  // Engine sequence

  always_comb begin
    engine_next = engine_state;
    case (engine_state)
      E_IDLE: begin
        if (eq_valid) begin
          engine_next = eq_frame ? E_COPY : E_UNIT;
        end
      end
      E_COPY: begin
        if ((copy_seen || copy_done) && (inv_seen || inv_done)) begin
          engine_next = E_DIVIDE;
        end
      end
      E_DIVIDE: begin
        if (divide_done && divide_index == 3'd6) begin
          engine_next = E_IDLE;
        end
      end
      E_UNIT: begin
        if (unit_bypass || (unit_jobs_done && !job_valid && walk_idle)) begin
          engine_next = E_FINAL;
        end
      end
      E_FINAL: begin
        if (final_done) begin
          engine_next = E_IDLE;
        end
      end
      default: begin
        engine_next = E_IDLE;
      end
    endcase
  end

  assign eq_pop = (engine_state == E_DIVIDE && engine_next == E_IDLE) || (engine_state == E_FINAL && final_done);
  assign slot_release = engine_state == E_FINAL && final_done && unit_last && !unit_bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_state <= E_IDLE;
      copy_req <= 1'b0;
      inv_req <= 1'b0;
      copy_seen <= 1'b0;
      inv_seen <= 1'b0;
      cfg_loaded <= 1'b0;
      divide_index <= '0;
      divide_running <= 1'b0;
    end else begin
      engine_state <= engine_next;

      if (engine_state == E_IDLE && engine_next == E_COPY) begin
        copy_req <= 1'b1;
        inv_req <= 1'b1;
        copy_seen <= 1'b0;
        inv_seen <= 1'b0;
        cfg_loaded <= 1'b0;
      end
      if (copy_done) begin
        copy_req <= 1'b0;
        copy_seen <= 1'b1;
      end
      if (inv_done) begin
        inv_req <= 1'b0;
        inv_seen <= 1'b1;
      end

      if (engine_state == E_COPY) begin
        divide_index <= '0;
        divide_running <= 1'b0;
      end else if (divide_start) begin
        divide_running <= 1'b1;
      end else if (divide_done) begin
        divide_running <= 1'b0;
        divide_index <= divide_index + 3'd1;
      end

      if (engine_state == E_DIVIDE && engine_next == E_IDLE) begin
        cfg_loaded <= 1'b1;
      end
    end
  end

endmodule
