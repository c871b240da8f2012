// Two-entry skid buffer with a registered ready
//
// The head register drives the output and the spare register catches the one
// beat that can arrive after the head stalls, so in_ready comes from a flop.
// Both handshakes are closed while the core reset is high, so a port shuts on
// the edge that starts the reset rather than one cycle later.
module obmc_skid #(
  parameter int WIDTH = 64
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic head_valid;
  logic spare_valid;
  logic [WIDTH-1:0] spare_data;

  logic push;
  logic pop;
  logic head_load;
  logic spare_load;
  logic head_clk;
  logic spare_clk;

  assign in_ready = ~spare_valid & ~reset;
  assign out_valid = head_valid & ~reset;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign head_load = (push | spare_valid) & (~head_valid | pop);
  assign spare_load = push & head_valid & ~pop;

  // Valid flags
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= push | spare_valid | (head_valid & ~pop);
      spare_valid <= spare_valid ? ~pop : spare_load;
    end
  end

  // Data registers
  obmc_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(test_enable),
    .gated_clk(head_clk)
  );

  obmc_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(test_enable),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
