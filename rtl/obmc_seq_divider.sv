// Restoring divider for the reference scale factors, one quotient bit a cycle
module obmc_seq_divider (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic start,
  input  logic [29:0] dividend,
  input  logic [13:0] divisor,
  output logic done,
  output logic [15:0] quotient
);

  logic busy;
  logic [4:0] count;
  logic [14:0] remainder;
  logic [15:0] shift;
  logic [15:0] trial;
  logic step_clk;

  // The quotient is known to fit 16 bits, so the top 14 bits start the remainder
  assign trial = {remainder, shift[15]} - {2'b00, divisor};

  obmc_clock_gate u_gate (
    .clk(clk),
    .enable(start || busy),
    .test_enable(test_enable),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (start) begin
      remainder <= {1'b0, dividend[29:16]};
      shift <= dividend[15:0];
    end else if (trial[15]) begin
      remainder <= {remainder[13:0], shift[15]};
      shift <= {shift[14:0], 1'b0};
    end else begin
      remainder <= trial[14:0];
      shift <= {shift[14:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && count == 5'd15;
      if (start) begin
        busy <= 1'b1;
        count <= '0;
      end else if (busy) begin
        count <= count + 5'd1;
        if (count == 5'd15) begin
          busy <= 1'b0;
        end
      end
    end
  end

  assign quotient = shift;

endmodule
