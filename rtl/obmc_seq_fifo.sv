// Four-entry queue of the sequencer, entries clocked through their own gates
module obmc_seq_fifo #(
  parameter int WIDTH = 16
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic valid,
  output logic room,
  output logic [WIDTH-1:0] head
);

  logic [WIDTH-1:0] entry [4];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic take;

  // A pop of an empty queue is ignored
  assign take = pop && count != 3'd0;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] stored;

    obmc_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == i),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, take};
    end
  end

  assign valid = count != 3'd0;
  assign room = count != 3'd4;
  assign head = entry[read_pointer];

endmodule
