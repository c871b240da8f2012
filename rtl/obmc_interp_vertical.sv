// One lane of the vertical filter, from a window column to the clipped sample
module obmc_interp_vertical #(
  parameter int FIRST_KEEP = 5
) (
  input  logic clk,
  input  logic [7:0][14:0] column,
  input  logic [7:0][7:0] weights,
  input  logic [21:0] offset,
  output logic [9:0] sample
);

  // Widths: the window holds intermediates plus 8192 (15 bits unsigned), and the
  // filter taps sum to 64 in halves, so the bias costs 2^19 in the sum. The true
  // half-coefficient sum spans -1317624 to 2365176. With the rounding constant 512
  // and a bias of 1536 * 2^10 the total is 255752 to 3938552 (22 bits unsigned),
  // and the rounded value is Round2(sum, 11) + 1536, from 249 to 3846 (12 bits).
  localparam int WIDTH = 22;
  localparam logic [11:0] LOW = 12'd1536;
  localparam logic [11:0] HIGH = 12'd2559;

  logic [7:0][14:0] samples;
  logic [FIRST_KEEP-1:0][WIDTH-1:0] product_rows;
  logic [FIRST_KEEP-1:0][WIDTH-1:0] product_rows_q;
  logic [1:0][WIDTH-1:0] sum_rows;
  logic [1:0][WIDTH-1:0] sum_rows_q;
  /* verilator lint_off UNUSEDSIGNAL */
  // Round2 by InterRound1 drops the low bits.
  logic [WIDTH-1:0] total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] rounded_q;

  // multiply, samples of negative taps inverted
  for (genvar tap = 0; tap < 8; tap++) begin : g_sample
    assign samples[tap] = column[tap] ^ {15{weights[tap][7]}};
  end

  obmc_interp_dot #(
    .SAMPLE_WIDTH(15),
    .WIDTH(WIDTH),
    .KEEP(FIRST_KEEP)
  ) u_dot (
    .samples(samples),
    .magnitudes({weights[7][6:0], weights[6][6:0], weights[5][6:0], weights[4][6:0],
                 weights[3][6:0], weights[2][6:0], weights[1][6:0], weights[0][6:0]}),
    .offset(offset),
    .reduced(product_rows)
  );

  always_ff @(posedge clk) begin
    product_rows_q <= product_rows;
  end

  // compress
  obmc_interp_compress #(
    .ROWS(FIRST_KEEP),
    .WIDTH(WIDTH),
    .KEEP(2)
  ) u_compress (
    .rows(product_rows_q),
    .reduced(sum_rows)
  );

  always_ff @(posedge clk) begin
    sum_rows_q <= sum_rows;
  end

  // add; Round2(sum, 11) of the halved coefficients is (half sum + 512) >> 10
  obmc_interp_adder #(
    .WIDTH(WIDTH)
  ) u_adder (
    .a(sum_rows_q[0]),
    .b(sum_rows_q[1]),
    .sum(total)
  );

  always_ff @(posedge clk) begin
    rounded_q <= total[WIDTH-1:10];
  end

  // clip to 0..1023
  always_ff @(posedge clk) begin
    if (rounded_q < LOW) begin
      sample <= '0;
    end else if (rounded_q > HIGH) begin
      sample <= '1;
    end else begin
      sample <= 10'(rounded_q - LOW);
    end
  end

endmodule
