// One lane of the horizontal filter, from the taps to the biased intermediate
module obmc_interp_horizontal #(
  parameter int FIRST_KEEP = 3
) (
  input  logic clk,
  input  logic [7:0][9:0] taps,
  input  logic [2:0] filter,
  input  logic [3:0] phase,
  output logic [14:0] intermediate
);

  // Widths: the half-coefficient sum spans -28644 to 94116. Adding the rounding
  // constant 2 and a bias of 2^15 makes it 4126 to 126886 (17 bits unsigned), so
  // the intermediate is Round2(sum, 3) + 8192, from 1031 to 31721 (15 bits).
  localparam int WIDTH = 17;
  localparam logic [WIDTH-1:0] BASE = 17'd2 + 17'd32768;

  logic [7:0][7:0] weights;
  logic [WIDTH-1:0] offset;
  logic [7:0][9:0] samples_q;
  logic [7:0][6:0] magnitudes_q;
  logic [WIDTH-1:0] offset_q;
  logic [FIRST_KEEP-1:0][WIDTH-1:0] product_rows;
  logic [FIRST_KEEP-1:0][WIDTH-1:0] product_rows_q;
  logic [1:0][WIDTH-1:0] sum_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  // Round2 by InterRound0 drops the low bits.
  logic [WIDTH-1:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  // coefficient lookup, taps of negative coefficients inverted
  obmc_interp_weights #(
    .SAMPLE_WIDTH(10),
    .WIDTH(WIDTH),
    .BASE(BASE)
  ) u_weights (
    .filter(filter),
    .phase(phase),
    .weights(weights),
    .offset(offset)
  );

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 8; tap++) begin
      samples_q[tap] <= taps[tap] ^ {10{weights[tap][7]}};
      magnitudes_q[tap] <= weights[tap][6:0];
    end
    offset_q <= offset;
  end

  // multiply
  obmc_interp_dot #(
    .SAMPLE_WIDTH(10),
    .WIDTH(WIDTH),
    .KEEP(FIRST_KEEP)
  ) u_dot (
    .samples(samples_q),
    .magnitudes(magnitudes_q),
    .offset(offset_q),
    .reduced(product_rows)
  );

  always_ff @(posedge clk) begin
    product_rows_q <= product_rows;
  end

  // compress and add; the halved coefficients turn Round2(sum, 3) into a shift by 2
  obmc_interp_compress #(
    .ROWS(FIRST_KEEP),
    .WIDTH(WIDTH),
    .KEEP(2)
  ) u_compress (
    .rows(product_rows_q),
    .reduced(sum_rows)
  );

  obmc_interp_adder #(
    .WIDTH(WIDTH)
  ) u_adder (
    .a(sum_rows[0]),
    .b(sum_rows[1]),
    .sum(total)
  );

  assign intermediate = total[WIDTH-1:2];

endmodule
