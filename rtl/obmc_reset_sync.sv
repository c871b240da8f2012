// Core reset synchronizer
//
// rst_n is sampled like data, so the core reset is asserted and released on
// clock edges. The second stage closes the ports on the edge that starts the
// reset; the copies behind it reset the core one edge later.
module obmc_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic clk,
  input  logic rst_n,
  output logic ports_closed,
  output logic [COPIES-1:0] reset
);

  // Two-stage synchronizer: each stage but the last feeds only the next. The
  // stages hold rst_n itself, because an inverter ahead of the first stage
  // would sit on the input's bound.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  assign ports_closed = ~second_stage;

  // Distribution stage, one flop per port group, unit or tag group, so that
  // no flop drives the whole reset tree. Every copy takes the second stage on the
  // same edge. Synthesis keeps registers named *replica* apart, because it
  // would otherwise merge the equal copies into one.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    logic reset_replica;

    always_ff @(posedge clk) begin
      reset_replica <= ~second_stage;
    end

    assign reset[i] = reset_replica;
  end

endmodule
