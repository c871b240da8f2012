// Aligner of the reference cache
//
// The four words a step read are held in bank order, so sample s of the step
// sits at position (8 * al_word + s) mod 32 of the 32 held samples. Each strip
// column rotates the held row by its own tap-0 position and then replaces the
// taps left of sample 0 or right of al_last by those edge samples. With two
// beats a step, the control of the second beat is kept for one more cycle.
module obmc_aligner #(
  parameter int LANES = 4,
  localparam int SW = (LANES >= 4) ? 8 : 4,
  localparam int BEATS = SW / LANES
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic [3:0] bank_load,
  input  logic [127:0] bank_data [4],

  input  logic al_valid,
  input  logic [1:0] al_word,
  input  logic [7:0] al_pos [SW],
  input  logic [4:0] al_last,

  output logic tap_valid,
  output logic [9:0] tap_data [LANES][8]
);

  // Bank words, end of T + 1
  logic [9:0] held [32];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic bank_clk;

    obmc_clock_gate u_gate (
      .clk(clk),
      .enable(bank_load[b]),
      .test_enable(test_enable),
      .gated_clk(bank_clk)
    );

    logic [9:0] samples [8];

    always_ff @(posedge bank_clk) begin
      for (int s = 0; s < 8; s++) begin
        samples[s] <= bank_data[b][16 * s +: 10];
      end
    end

    for (genvar s = 0; s < 8; s++) begin : g_sample
      assign held[8 * b + s] = samples[s];
    end
  end

  // Control of the beat in this cycle
  logic second;
  logic [1:0] word;
  logic [4:0] last;
  logic [7:0] pos [LANES];

  if (BEATS == 2) begin : g_two_beats
    logic [1:0] saved_word;
    logic [4:0] saved_last;
    logic [7:0] saved_pos [LANES];
    logic control_clk;

    always_ff @(posedge clk) begin
      if (reset) begin
        second <= 1'b0;
      end else begin
        second <= al_valid;
      end
    end

    obmc_clock_gate u_control_gate (
      .clk(clk),
      .enable(al_valid),
      .test_enable(test_enable),
      .gated_clk(control_clk)
    );

    always_ff @(posedge control_clk) begin
      saved_word <= al_word;
      saved_last <= al_last;
      for (int k = 0; k < LANES; k++) begin
        saved_pos[k] <= al_pos[LANES + k];
      end
    end

    assign word = second ? saved_word : al_word;
    assign last = second ? saved_last : al_last;
    for (genvar k = 0; k < LANES; k++) begin : g_pos
      assign pos[k] = second ? saved_pos[k] : al_pos[k];
    end
  end else begin : g_one_beat
    assign second = 1'b0;
    assign word = al_word;
    assign last = al_last;
    for (genvar k = 0; k < LANES; k++) begin : g_pos
      assign pos[k] = al_pos[k];
    end
  end

  // Edge samples
  logic [4:0] last_index;
  logic [9:0] first_sample;
  logic [9:0] last_sample;

  assign last_index = {word, 3'b000} + last;
  assign first_sample = held[{word, 3'b000}];
  assign last_sample = held[last_index];

  // Rotate and clamp, one column per lane
  logic [9:0] taps [LANES][8];

  for (genvar k = 0; k < LANES; k++) begin : g_column
    logic [4:0] shift;
    logic [9:0] rotated [8];

    assign shift = pos[k][4:0] + {word, 3'b000};

    // Five rotate stages, largest step first. Synthesis keeps only the cones
    // of the eight taps.
    always_comb begin
      logic [9:0] current [32];
      logic [9:0] next [32];
      current = held;
      for (int level = 0; level < 5; level++) begin
        for (int j = 0; j < 32; j++) begin
          next[j] = shift[4 - level] ? current[(j + (16 >> level)) % 32] : current[j];
        end
        current = next;
      end
      for (int t = 0; t < 8; t++) begin
        rotated[t] = current[t];
      end
    end

    for (genvar t = 0; t < 8; t++) begin : g_tap
      logic signed [8:0] index;
      logic below;
      logic above;

      assign index = signed'({pos[k][7], pos[k]}) + 9'(t);
      assign below = index < 9'sd0;
      assign above = index > signed'({4'b0000, last});
      assign taps[k][t] = below ? first_sample : (above ? last_sample : rotated[t]);
    end
  end

  // Beat output, T + 3 + b
  logic beat_valid;
  logic tap_clk;

  assign beat_valid = al_valid | second;

  always_ff @(posedge clk) begin
    if (reset) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= beat_valid;
    end
  end

  obmc_clock_gate u_tap_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(test_enable),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_data <= taps;
  end

endmodule
