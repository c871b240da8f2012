// Carry-propagate adder with a Kogge-Stone carry tree, modulo 2^WIDTH
module obmc_interp_adder #(
  parameter int WIDTH = 23
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  function automatic int levels_for(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  // Carries are needed into bits 1 to WIDTH-1 only.
  localparam int LEVELS = levels_for(WIDTH - 1);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-2:0] generate_bits;

  assign propagate = a ^ b;
  assign generate_bits = a[WIDTH-2:0] & b[WIDTH-2:0];

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << level;

    /* verilator lint_off UNUSEDSIGNAL */
    // The last level reads only the positions that still merge.
    logic [WIDTH-2:0] propagate_in;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [WIDTH-2:0] generate_in;
    logic [WIDTH-2:0] group_generate;

    if (level == 0) begin : g_first
      assign propagate_in = propagate[WIDTH-2:0];
      assign generate_in = generate_bits;
    end else begin : g_later
      assign propagate_in = g_level[level-1].g_propagate.group_propagate;
      assign generate_in = g_level[level-1].group_generate;
    end

    for (genvar position = 0; position < WIDTH - 1; position++) begin : g_generate
      if (position >= DISTANCE) begin : g_merge
        assign group_generate[position] = generate_in[position]
          | (propagate_in[position] & generate_in[position - DISTANCE]);
      end else begin : g_keep
        assign group_generate[position] = generate_in[position];
      end
    end

    // group propagate feeds the next level only
    if (level < LEVELS - 1) begin : g_propagate
      logic [WIDTH-2:0] group_propagate;

      for (genvar position = 0; position < WIDTH - 1; position++) begin : g_bit
        if (position >= DISTANCE) begin : g_merge
          assign group_propagate[position] = propagate_in[position]
            & propagate_in[position - DISTANCE];
        end else begin : g_keep
          assign group_propagate[position] = propagate_in[position];
        end
      end
    end
  end

  assign sum = propagate ^ {g_level[LEVELS-1].group_generate, 1'b0};

endmodule
