// Coefficients of one filter phase as sign and magnitude of half the Subpel_Filters
// value, with the constant row that completes a sum of inverted samples.
// A negative tap multiplies the inverted sample ~x = 2^SAMPLE_WIDTH - 1 - x, so its
// product is short by m * (2^SAMPLE_WIDTH - 1). The offset adds that back for every
// negative tap of the phase, together with the fixed BASE (rounding and bias).
module obmc_interp_weights #(
  parameter int SAMPLE_WIDTH = 10,
  parameter int WIDTH = 17,
  parameter logic [WIDTH-1:0] BASE = '0
) (
  input  logic [2:0] filter,
  input  logic [3:0] phase,
  output logic [7:0][7:0] weights,
  output logic [WIDTH-1:0] offset
);

  function automatic logic [7:0] tap_weight(input logic [6:0] index, input logic [2:0] tap);
    logic signed [8:0] coefficient;
    logic [7:0] half;
    coefficient = obmc_pkg::subpel_filter(index[6:4], index[3:0], tap);
    half = coefficient[8:1];
    if (coefficient < 0) begin
      return {1'b1, 7'(-half)};
    end
    return {1'b0, half[6:0]};
  endfunction

  // {negative, magnitude[6:0]} for every filter and phase, built at elaboration
  function automatic logic [127:0][7:0][7:0] build_weights();
    logic [127:0][7:0][7:0] entries;
    for (int index = 0; index < 128; index++) begin
      for (int tap = 0; tap < 8; tap++) begin
        entries[index][tap] = tap_weight(7'(index), 3'(tap));
      end
    end
    return entries;
  endfunction

  function automatic logic [127:0][WIDTH-1:0] build_offsets();
    logic [127:0][WIDTH-1:0] entries;
    logic [7:0] weight;
    logic [WIDTH-1:0] magnitude;
    for (int index = 0; index < 128; index++) begin
      entries[index] = BASE;
      for (int tap = 0; tap < 8; tap++) begin
        weight = tap_weight(7'(index), 3'(tap));
        magnitude = WIDTH'(weight[6:0]);
        if (weight[7]) begin
          entries[index] = entries[index] + magnitude - (magnitude << SAMPLE_WIDTH);
        end
      end
    end
    return entries;
  endfunction

  localparam logic [127:0][7:0][7:0] WEIGHTS = build_weights();
  localparam logic [127:0][WIDTH-1:0] OFFSETS = build_offsets();

  assign weights = WEIGHTS[{filter, phase}];
  assign offset = OFFSETS[{filter, phase}];

endmodule
