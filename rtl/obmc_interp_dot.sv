// Eight-tap dot product as unsigned partial-product rows plus an offset row,
// reduced to KEEP carry-save rows. Samples of negative taps come in inverted,
// and the offset row carries the correction. Only the magnitude bits that some
// filter sets get a row, so no row needs a sign extension.
module obmc_interp_dot #(
  parameter int SAMPLE_WIDTH = 10,
  parameter int WIDTH = 17,
  parameter int KEEP = 8
) (
  input  logic [7:0][SAMPLE_WIDTH-1:0] samples,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits that no filter sets are left unconnected and removed in synthesis.
  input  logic [7:0][6:0] magnitudes,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] offset,
  output logic [KEEP-1:0][WIDTH-1:0] reduced
);

  // Magnitude bits that occur in the table, per tap
  function automatic logic [7:0][6:0] table_usage();
    logic [7:0][6:0] usage;
    logic signed [8:0] coefficient;
    logic [7:0] half;
    usage = '0;
    for (int index = 0; index < 96; index++) begin
      for (int tap = 0; tap < 8; tap++) begin
        coefficient = obmc_pkg::subpel_filter(3'(index >> 4), 4'(index), 3'(tap));
        half = coefficient[8:1];
        if (coefficient < 0) begin
          half = -half;
        end
        usage[tap] = usage[tap] | half[6:0];
      end
    end
    return usage;
  endfunction

  localparam logic [7:0][6:0] USAGE = table_usage();

  function automatic int rows_below(input int tap, input int bit_limit);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < bit_limit; bit_index++) begin
      count = count + int'(USAGE[tap][bit_index]);
    end
    return count;
  endfunction

  function automatic int tap_base(input int tap);
    int base;
    base = 0;
    for (int earlier = 0; earlier < tap; earlier++) begin
      base = base + rows_below(earlier, 7);
    end
    return base;
  endfunction

  localparam int ROWS = tap_base(8) + 1;

  logic [ROWS-1:0][WIDTH-1:0] rows;

  // one shifted row per magnitude bit
  for (genvar tap = 0; tap < 8; tap++) begin : g_tap
    for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_bit
      if (USAGE[tap][bit_index]) begin : g_row
        assign rows[tap_base(tap) + rows_below(tap, bit_index)] =
          WIDTH'(samples[tap] & {SAMPLE_WIDTH{magnitudes[tap][bit_index]}}) << bit_index;
      end
    end
  end

  assign rows[ROWS-1] = offset;

  obmc_interp_compress #(
    .ROWS(ROWS),
    .WIDTH(WIDTH),
    .KEEP(KEEP)
  ) u_compress (
    .rows(rows),
    .reduced(reduced)
  );

endmodule
