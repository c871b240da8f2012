// Core reset synchronizer
//
// rst_n is sampled like data, so the core reset is asserted and released on
// clock edges. Ports then close on the same edge that starts the reset.
module obmc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= ~rst_n;
    reset <= first_stage;
  end

endmodule
