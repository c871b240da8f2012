// One blend lane: Round2(m * held + (64 - m) * obmc, 6) with w = 64 - m, summed as
// 64 * held + 32 + w * obmc - w * held in carry-save form, then added and rounded
module obmc_blend_lane (
  input  logic clk,
  input  logic [9:0] held,
  input  logic [9:0] obmc,
  input  logic [4:0] weight,
  output logic [9:0] blended
);

  // The total lies in 0 to 65504, so every row is taken modulo 2^16. A NAND row
  // ~(w_i & held) << i stands for -(w_i * held << i) less the constant
  // (2^10 - 1) << i, and CORRECTION adds those constants back with the 32 of the rounding.
  localparam logic [15:0] CORRECTION = 16'd32 + 16'd31 - 16'd31744;

  logic [11:0][15:0] rows;
  logic [1:0][15:0] sum_rows;
  logic [1:0][15:0] sum_rows_q;
  /* verilator lint_off UNUSEDSIGNAL */
  // Round2 by 6 drops the low bits.
  logic [15:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  // products and held sample
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_row
    logic [9:0] obmc_part;
    logic [9:0] held_part;
    assign obmc_part = obmc & {10{weight[bit_index]}};
    assign held_part = ~(held & {10{weight[bit_index]}});
    assign rows[bit_index] = 16'(obmc_part) << bit_index;
    assign rows[5 + bit_index] = 16'(held_part) << bit_index;
  end

  assign rows[10] = {held, 6'd0};
  assign rows[11] = CORRECTION;

  obmc_interp_compress #(
    .ROWS(12),
    .WIDTH(16),
    .KEEP(2)
  ) u_compress (
    .rows(rows),
    .reduced(sum_rows)
  );

  always_ff @(posedge clk) begin
    sum_rows_q <= sum_rows;
  end

  // sum and round
  obmc_interp_adder #(
    .WIDTH(16)
  ) u_adder (
    .a(sum_rows_q[0]),
    .b(sum_rows_q[1]),
    .sum(total)
  );

  assign blended = total[15:6];

endmodule
