// Carry-save reduction of a stack of rows to at most KEEP rows, modulo 2^WIDTH
module obmc_interp_compress #(
  parameter int ROWS = 8,
  parameter int WIDTH = 18,
  parameter int KEEP = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [KEEP-1:0][WIDTH-1:0] reduced
);

  // Rows left after a number of 3:2 layers
  function automatic int rows_after(input int layers);
    int count;
    count = ROWS;
    for (int layer = 0; layer < layers; layer++) begin
      if (count > KEEP) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int layer_count();
    int layers;
    layers = 0;
    for (int layer = 0; layer < ROWS; layer++) begin
      if (rows_after(layer) > KEEP) begin
        layers = layer + 1;
      end
    end
    return layers;
  endfunction

  localparam int LAYERS = layer_count();
  localparam int LEFT = rows_after(LAYERS);

  for (genvar layer = 1; layer <= LAYERS; layer++) begin : g_layer
    localparam int IN = rows_after(layer - 1);
    localparam int OUT = rows_after(layer);
    localparam int GROUPS = IN / 3;

    logic [IN-1:0][WIDTH-1:0] previous;
    logic [OUT-1:0][WIDTH-1:0] next;

    if (layer == 1) begin : g_first
      assign previous = rows;
    end else begin : g_later
      assign previous = g_layer[layer-1].next;
    end

    // full adders, bitwise; the carry out of the top bit is dropped
    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;
      assign a = previous[3*group];
      assign b = previous[3*group+1];
      assign c = previous[3*group+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                        | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign next[2*group] = a ^ b ^ c;
      assign next[2*group+1] = {majority, 1'b0};
    end

    // rows that wait for the next layer
    for (genvar row = 2 * GROUPS; row < OUT; row++) begin : g_pass
      assign next[row] = previous[row + GROUPS];
    end
  end

  for (genvar row = 0; row < KEEP; row++) begin : g_output
    if (row >= LEFT) begin : g_zero
      assign reduced[row] = '0;
    end else if (LAYERS == 0) begin : g_input
      assign reduced[row] = rows[row];
    end else begin : g_row
      assign reduced[row] = g_layer[LAYERS].next[row];
    end
  end

endmodule
