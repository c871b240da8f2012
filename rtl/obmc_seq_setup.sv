// Job setup of the sequencer.
// For the unit in hand we walk the planes, the above then the left pass, and
// the four list entries of each pass, and keep the neighbors that fall inside
// the unit. For each job we derive its geometry, filters and the AV1 motion
// vector scaling (AV1 specification, section 7.11.3.3), with the position
// products done four bits a cycle, and hand the result over in one job
// register that the walker empties while it prepares the job's strips.
module obmc_seq_setup (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // Unit in hand
  input  logic unit_start,
  input  logic [4:0] unit_size,
  input  logic [10:0] unit_mi_row,
  input  logic [10:0] unit_mi_col,
  input  logic unit_ux,
  input  logic unit_uy,
  input  logic [3:0] unit_above,
  input  logic [3:0] unit_left,
  input  obmc_pkg::neighbor_t unit_nb [8],
  output logic unit_jobs_done,

  // Frame configuration
  input  logic [15:0] x_scale [7],
  input  logic [15:0] y_scale [7],
  input  logic [13:0] cfg_width_m1 [7],
  input  logic [13:0] cfg_height_m1 [7],

  // Job register
  output logic job_valid,
  input  logic job_take,
  output logic [1:0] job_plane,
  output logic job_left,
  output logic [2:0] job_ref,
  output logic [2:0] job_hfilter,
  output logic [2:0] job_vfilter,
  output logic [2:0] job_len_log2,
  output logic [6:0] job_pred_w,
  output logic [6:0] job_pred_h,
  output logic [5:0] job_buf_col,
  output logic [5:0] job_buf_row,
  output logic signed [26:0] job_start_x,
  output logic [11:0] job_step_x,
  output logic [13:0] job_last_x,
  output logic [9:0] job_frac_y,
  output logic signed [16:0] job_base_y,
  output logic [11:0] job_step_y,
  output logic [13:0] job_last_y
);

  import obmc_pkg::*;

  typedef enum logic [2:0] {
    S_IDLE,
    S_SCAN,
    S_ORIGIN,
    S_MULTIPLY,
    S_ROUND,
    S_FINAL,
    S_OUT
  } state_t;

  state_t state;
  logic [1:0] scan_plane;
  logic scan_left;
  logic [1:0] scan_index;
  logic [1:0] multiply_count;
  logic final_job;

  // Current list entry
  neighbor_t entry;
  logic entry_present;
  logic entry_inside;
  logic entry_take;
  logic scan_last;
  logic chroma;

  assign entry = unit_nb[{scan_left, scan_index}];
  // The plane-size rule of the above pass does not apply to the left pass.
  assign entry_present = scan_left ? unit_left[scan_index] && !unit_ux : unit_above[scan_index] && !unit_uy && (scan_plane == 2'd0 || chroma);
  assign entry_inside = entry.offset[4] == (scan_left ? unit_uy : unit_ux);
  assign entry_take = state == S_SCAN && entry_present && entry_inside;
  assign chroma = chroma_overlap(unit_size);
  assign scan_last = scan_left && scan_index == 2'd3 && scan_plane == 2'd2;

  // Job geometry in the plane
  logic sub;
  logic [7:0] block_w;
  logic [7:0] block_h;
  logic [7:0] plane_w;
  logic [7:0] plane_h;
  logic [6:0] entry_span;
  logic [6:0] overlap_w;
  logic [6:0] overlap_h;
  logic [11:0] mi_x;
  logic [11:0] mi_y;
  logic [6:0] geometry_w;
  logic [6:0] geometry_h;
  logic [13:0] geometry_x;
  logic [13:0] geometry_y;
  logic [5:0] geometry_buffer;

  assign sub = scan_plane != 2'd0;
  assign block_w = {blocks_wide(unit_size), 2'b00};
  assign block_h = {blocks_high(unit_size), 2'b00};
  assign plane_w = block_w >> sub;
  assign plane_h = block_h >> sub;
  assign entry_span = {entry.step, 2'b00} >> sub;
  assign overlap_w = (plane_w[7:1] < (7'd32 >> sub)) ? plane_w[7:1] : (7'd32 >> sub);
  assign overlap_h = (plane_h[7:1] < (7'd32 >> sub)) ? plane_h[7:1] : (7'd32 >> sub);
  assign mi_x = {1'b0, unit_mi_col} + (scan_left ? 12'd0 : {7'd0, entry.offset});
  assign mi_y = {1'b0, unit_mi_row} + (scan_left ? {7'd0, entry.offset} : 12'd0);
  assign geometry_x = {mi_x, 2'b00} >> sub;
  assign geometry_y = {mi_y, 2'b00} >> sub;
  assign geometry_buffer = {entry.offset[3:0], 2'b00} >> sub;

  always_comb begin
    if (scan_left) begin
      geometry_w = overlap_w;
      geometry_h = (plane_h < {1'b0, entry_span}) ? plane_h[6:0] : entry_span;
    end else begin
      geometry_w = (plane_w < {1'b0, entry_span}) ? plane_w[6:0] : entry_span;
      geometry_h = overlap_h;
    end
  end

  // Four-tap variants for narrow or short predictions
  function automatic logic [2:0] short_filter(input logic [1:0] filter, input logic short);
    if (short && filter != 2'd3) begin
      short_filter = (filter == 2'd1) ? 3'd5 : 3'd4;
    end else begin
      short_filter = {1'b0, filter};
    end
  endfunction

  function automatic logic [2:0] length_log2(input logic [6:0] length);
    case (length)
      7'd2: length_log2 = 3'd1;
      7'd4: length_log2 = 3'd2;
      7'd8: length_log2 = 3'd3;
      7'd16: length_log2 = 3'd4;
      default: length_log2 = 3'd5;
    endcase
  endfunction

  // Registers of the job under setup
  logic [1:0] hold_plane;
  logic hold_left;
  logic [2:0] hold_ref;
  logic [2:0] hold_hfilter;
  logic [2:0] hold_vfilter;
  logic [2:0] hold_len_log2;
  logic [6:0] hold_pred_w;
  logic [6:0] hold_pred_h;
  logic [5:0] hold_buf_col;
  logic [5:0] hold_buf_row;
  logic [13:0] hold_x;
  logic [13:0] hold_y;
  logic signed [14:0] hold_mv_col;
  logic signed [14:0] hold_mv_row;
  logic hold_clk;

  obmc_clock_gate u_hold_gate (
    .clk(clk),
    .enable(entry_take),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_plane <= scan_plane;
    hold_left <= scan_left;
    hold_ref <= entry.ref_frame - 3'd1;
    hold_hfilter <= short_filter(entry.filter_x, geometry_w <= 7'd4);
    hold_vfilter <= short_filter(entry.filter_y, geometry_h <= 7'd4);
    hold_len_log2 <= length_log2(scan_left ? geometry_w : geometry_h);
    hold_pred_w <= geometry_w;
    hold_pred_h <= geometry_h;
    hold_buf_col <= scan_left ? 6'd0 : geometry_buffer;
    hold_buf_row <= scan_left ? geometry_buffer : 6'd0;
    hold_x <= geometry_x;
    hold_y <= geometry_y;
    hold_mv_col <= entry.mv_col;
    hold_mv_row <= entry.mv_row;
  end

  // Position origin, in 1/16 sample
  logic hold_sub;
  logic signed [18:0] origin_x;
  logic signed [18:0] origin_y;

  assign hold_sub = hold_plane != 2'd0;
  assign origin_x = $signed({1'b0, hold_x, 4'b0000}) + (hold_sub ? 19'(hold_mv_col) : 19'(hold_mv_col) <<< 1) + 19'sd8;
  assign origin_y = $signed({1'b0, hold_y, 4'b0000}) + (hold_sub ? 19'(hold_mv_row) : 19'(hold_mv_row) <<< 1) + 19'sd8;

  // Products four bits a cycle, accumulated from -(8 << 14)
  logic signed [35:0] multiplicand_x;
  logic signed [35:0] multiplicand_y;
  logic [15:0] multiplier_x;
  logic [15:0] multiplier_y;
  logic signed [35:0] accumulator_x;
  logic signed [35:0] accumulator_y;
  logic multiply_clk;

  obmc_clock_gate u_multiply_gate (
    .clk(clk),
    .enable(state == S_ORIGIN || state == S_MULTIPLY),
    .test_enable(test_enable),
    .gated_clk(multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (state == S_ORIGIN) begin
      multiplicand_x <= 36'(origin_x);
      multiplicand_y <= 36'(origin_y);
      multiplier_x <= x_scale[hold_ref];
      multiplier_y <= y_scale[hold_ref];
      accumulator_x <= -36'sd131072;
      accumulator_y <= -36'sd131072;
    end else begin
      multiplicand_x <= multiplicand_x <<< 4;
      multiplicand_y <= multiplicand_y <<< 4;
      multiplier_x <= multiplier_x >> 4;
      multiplier_y <= multiplier_y >> 4;
      accumulator_x <= accumulator_x + multiplicand_x * $signed({1'b0, multiplier_x[3:0]});
      accumulator_y <= accumulator_y + multiplicand_y * $signed({1'b0, multiplier_y[3:0]});
    end
  end

  // Round2Signed by 8: magnitude rounded, sign restored in the next cycle
  logic sign_x;
  logic sign_y;
  logic [25:0] magnitude_x;
  logic [25:0] magnitude_y;
  logic [25:0] rounded_x;
  logic [25:0] rounded_y;
  logic signed [26:0] start_x;
  logic signed [26:0] start_y;
  logic [11:0] step_x;
  logic [11:0] step_y;
  logic round_clk;
  logic final_clk;

  assign rounded_x = 26'((accumulator_x[35] ? (~accumulator_x[33:0] + 34'd129) : (accumulator_x[33:0] + 34'd128)) >> 8);
  assign rounded_y = 26'((accumulator_y[35] ? (~accumulator_y[33:0] + 34'd129) : (accumulator_y[33:0] + 34'd128)) >> 8);

  obmc_clock_gate u_round_gate (
    .clk(clk),
    .enable(state == S_ROUND),
    .test_enable(test_enable),
    .gated_clk(round_clk)
  );

  always_ff @(posedge round_clk) begin
    sign_x <= accumulator_x[35];
    sign_y <= accumulator_y[35];
    magnitude_x <= rounded_x;
    magnitude_y <= rounded_y;
  end

  obmc_clock_gate u_final_gate (
    .clk(clk),
    .enable(state == S_FINAL),
    .test_enable(test_enable),
    .gated_clk(final_clk)
  );

  always_ff @(posedge final_clk) begin
    start_x <= sign_x ? 27'sd32 - $signed({1'b0, magnitude_x}) : $signed({1'b0, magnitude_x}) + 27'sd32;
    start_y <= sign_y ? 27'sd32 - $signed({1'b0, magnitude_y}) : $signed({1'b0, magnitude_y}) + 27'sd32;
    step_x <= 12'((17'(x_scale[hold_ref]) + 17'd8) >> 4);
    step_y <= 12'((17'(y_scale[hold_ref]) + 17'd8) >> 4);
  end

  // Job register
  logic job_load;
  logic job_clk;

  assign job_load = state == S_OUT && (!job_valid || job_take);

  obmc_clock_gate u_job_gate (
    .clk(clk),
    .enable(job_load),
    .test_enable(test_enable),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_plane <= hold_plane;
    job_left <= hold_left;
    job_ref <= hold_ref;
    job_hfilter <= hold_hfilter;
    job_vfilter <= hold_vfilter;
    job_len_log2 <= hold_len_log2;
    job_pred_w <= hold_pred_w;
    job_pred_h <= hold_pred_h;
    job_buf_col <= hold_buf_col;
    job_buf_row <= hold_buf_row;
    job_start_x <= start_x;
    job_step_x <= step_x;
    job_last_x <= cfg_width_m1[hold_ref] >> hold_sub;
    job_frac_y <= start_y[9:0];
    job_base_y <= 17'(start_y >>> 10) - 17'sd3;
    job_step_y <= step_y;
    job_last_y <= cfg_height_m1[hold_ref] >> hold_sub;
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= S_IDLE;
      scan_plane <= '0;
      scan_left <= 1'b0;
      scan_index <= '0;
      multiply_count <= '0;
      final_job <= 1'b0;
      job_valid <= 1'b0;
      unit_jobs_done <= 1'b1;
    end else begin
      if (job_load) begin
        job_valid <= 1'b1;
      end else if (job_take) begin
        job_valid <= 1'b0;
      end

      case (state)
        S_IDLE: begin
          if (unit_start) begin
            state <= S_SCAN;
            scan_plane <= '0;
            scan_left <= 1'b0;
            scan_index <= '0;
            unit_jobs_done <= 1'b0;
          end
        end
        S_SCAN: begin
          if (entry_take) begin
            state <= S_ORIGIN;
            final_job <= scan_last;
          end else if (scan_last) begin
            state <= S_IDLE;
            unit_jobs_done <= 1'b1;
          end
          if (!scan_last) begin
            scan_index <= scan_index + 2'd1;
            if (scan_index == 2'd3) begin
              scan_left <= !scan_left;
              if (scan_left) begin
                scan_plane <= scan_plane + 2'd1;
              end
            end
          end
        end
        S_ORIGIN: begin
          state <= S_MULTIPLY;
          multiply_count <= '0;
        end
        S_MULTIPLY: begin
          multiply_count <= multiply_count + 2'd1;
          if (multiply_count == 2'd3) begin
            state <= S_ROUND;
          end
        end
        S_ROUND: begin
          state <= S_FINAL;
        end
        S_FINAL: begin
          state <= S_OUT;
        end
        S_OUT: begin
          if (job_load) begin
            if (final_job) begin
              state <= S_IDLE;
              unit_jobs_done <= 1'b1;
            end else begin
              state <= S_SCAN;
            end
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
