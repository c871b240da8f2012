// Interpolator: the separable eight-tap filter of the neighbor prediction.
// The horizontal stage filters LANES columns of the step's reference row per
// beat. A fetching step shifts the rounded intermediates into an 8-row window of
// SW columns, and a refresh step writes them over the newest row only. An
// emitting step then filters the window columns of each beat vertically, after
// the write of the same step, and delivers clipped samples in T + 10 + b.
module obmc_interp #(
  parameter int LANES = 4,
  localparam int SW = (LANES >= 4) ? 8 : 4
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic tap_valid,
  input  logic [LANES-1:0][7:0][9:0] tap_data,

  input  logic st_valid,
  input  logic st_fetch,
  input  logic st_emit,
  input  logic [2:0] st_hfilter,
  input  logic [SW-1:0][3:0] st_hphase,
  input  logic [2:0] st_vfilter,
  input  logic [3:0] st_vphase,

  output logic ob_valid,
  output logic [LANES-1:0][9:0] ob_data
);

  localparam int BEATS = SW / LANES;

  // Beat tags: beat 0 is in the cycle of st_valid (T + 3), beat 1 in the next
  logic [BEATS-1:0] row_beat;
  logic [BEATS-1:0] fetch_beat;
  logic emit_beat;
  logic [2:0] hfilter;
  logic [LANES-1:0][3:0] hphase;
  logic [6:0] vselect;

  if (BEATS == 2) begin : g_two_beats
    logic fetch_q;
    logic emit_q;
    logic step_q;
    logic [2:0] hfilter_q;
    logic [LANES-1:0][3:0] hphase_q;
    logic [6:0] vselect_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        fetch_q <= 1'b0;
        emit_q <= 1'b0;
        step_q <= 1'b0;
      end else begin
        fetch_q <= st_valid & st_fetch;
        emit_q <= st_valid & st_emit;
        step_q <= st_valid;
      end
    end

    // Steps are at least two cycles apart, so the second half waits one cycle.
    always_ff @(posedge clk) begin
      hfilter_q <= st_hfilter;
      hphase_q <= st_hphase[SW-1:LANES];
    end

    always_ff @(posedge clk) begin
      if (st_valid) begin
        vselect_q <= {st_vfilter, st_vphase};
      end
    end

    // second beat, delayed to T + 6 + b for the window column select
    logic [2:0] second_pipe;

    always_ff @(posedge clk) begin
      second_pipe <= {second_pipe[1:0], step_q};
    end

    assign row_beat = {step_q, st_valid};
    assign fetch_beat = {fetch_q, st_valid & st_fetch};
    assign emit_beat = (st_valid & st_emit) | emit_q;
    assign hfilter = step_q ? hfilter_q : st_hfilter;
    assign hphase = step_q ? hphase_q : st_hphase[LANES-1:0];
    assign vselect = st_valid ? {st_vfilter, st_vphase} : vselect_q;
  end else begin : g_one_beat
    assign row_beat = st_valid;
    assign fetch_beat = st_valid & st_fetch;
    assign emit_beat = st_valid & st_emit;
    assign hfilter = st_hfilter;
    assign hphase = st_hphase;
    assign vselect = {st_vfilter, st_vphase};
  end

  // Control pipeline from T + 3 + b
  logic [1:0][BEATS-1:0] row_pipe;
  logic [1:0][BEATS-1:0] fetch_pipe;
  logic [6:0] emit_pipe;
  logic [1:0][6:0] vselect_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_pipe <= '0;
      fetch_pipe <= '0;
      emit_pipe <= '0;
    end else begin
      row_pipe <= {row_pipe[0], row_beat};
      fetch_pipe <= {fetch_pipe[0], fetch_beat};
      emit_pipe <= {emit_pipe[5:0], emit_beat};
    end
  end

  always_ff @(posedge clk) begin
    vselect_pipe <= {vselect_pipe[0], vselect};
  end

  assign ob_valid = emit_pipe[6];

  // The aligner delivers taps exactly for the beats of steps.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (tap_valid == |row_beat);
    end
  end

  // Horizontal filter, T + 3 + b to T + 5 + b
  logic [LANES-1:0][14:0] intermediate;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_horizontal
    obmc_interp_horizontal u_horizontal (
      .clk(clk),
      .taps(tap_data[lane]),
      .filter(hfilter),
      .phase(hphase[lane]),
      .intermediate(intermediate[lane])
    );
  end

  // Vertical window: each beat's columns take the row at the end of T + 5 + b.
  // The newest row has a clock gate of its own, so a refresh step writes it
  // without a shift and the window needs no multiplexer. Entries hold the
  // intermediate plus 8192, so they are unsigned.
  logic [LANES-1:0][7:0][14:0] window [BEATS];

  for (genvar beat = 0; beat < BEATS; beat++) begin : g_window
    logic newest_clk;
    logic shift_clk;
    logic [LANES-1:0][14:0] newest;
    logic [LANES-1:0][6:0][14:0] older;
    logic [LANES-1:0][7:0][14:0] columns;

    obmc_clock_gate u_newest_gate (
      .clk(clk),
      .enable(row_pipe[1][beat]),
      .test_enable(test_enable),
      .gated_clk(newest_clk)
    );

    obmc_clock_gate u_shift_gate (
      .clk(clk),
      .enable(fetch_pipe[1][beat]),
      .test_enable(test_enable),
      .gated_clk(shift_clk)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_column
      always_ff @(posedge newest_clk) begin
        newest[lane] <= intermediate[lane];
      end

      always_ff @(posedge shift_clk) begin
        older[lane] <= {newest[lane], older[lane][6:1]};
      end

      assign columns[lane] = {newest[lane], older[lane]};
    end

    assign window[beat] = columns;
  end

  // Vertical coefficients, registered for T + 6 + b. The base is the rounding
  // constant 512 plus the output bias 1536 * 2^10, less 2^19 for the window bias.
  logic [7:0][7:0] vweights;
  logic [21:0] voffset;
  logic [7:0][7:0] vweights_q;
  logic [21:0] voffset_q;

  obmc_interp_weights #(
    .SAMPLE_WIDTH(15),
    .WIDTH(22),
    .BASE(22'd512 + 22'd1572864 - 22'd524288)
  ) u_vweights (
    .filter(vselect_pipe[1][6:4]),
    .phase(vselect_pipe[1][3:0]),
    .weights(vweights),
    .offset(voffset)
  );

  always_ff @(posedge clk) begin
    vweights_q <= vweights;
    voffset_q <= voffset;
  end

  // Vertical filter, T + 6 + b to T + 9 + b
  for (genvar lane = 0; lane < LANES; lane++) begin : g_vertical
    logic [7:0][14:0] column;

    if (BEATS == 2) begin : g_select
      assign column = g_two_beats.second_pipe[2] ? window[1][lane] : window[0][lane];
    end else begin : g_direct
      assign column = window[0][lane];
    end

    obmc_interp_vertical u_vertical (
      .clk(clk),
      .column(column),
      .weights(vweights_q),
      .offset(voffset_q),
      .sample(ob_data[lane])
    );
  end

endmodule
