// 32-bit event counter of the reference cache, wraps at 2^32
module obmc_refcache_counter (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic increment,
  output logic [31:0] count
);

  logic count_clk;

  obmc_clock_gate u_gate (
    .clk(clk),
    .enable(reset | increment),
    .test_enable(test_enable),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      count <= 32'd0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
