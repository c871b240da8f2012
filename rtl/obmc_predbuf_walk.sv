// Row and word walk of one unit through the prediction buffer
//
// The walk visits the unit's luma rows, then its Cb rows, then its Cr rows,
// word by word, and gives the SRAM and address of the current word. A row may
// be accessed only while its flag in row_open is set. The flag is looked up
// one cycle ahead for both the current and the following row, so the lookup
// is off the grant path and a new row needs no extra cycle.
module obmc_predbuf_walk (
  input  logic clk,
  input  logic reset,

  // A row narrower than one word still takes a word, so the low width bits are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0] unit_width,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0] unit_height,
  input  logic [127:0] row_open,
  input  logic advance,

  output logic [6:0] row,
  output logic row_ready,
  output logic row_end,
  output logic unit_end,
  output logic [2:0] sram_select,
  output logic [7:0] address
);

  logic [2:0] word;
  logic chroma;
  logic [3:0] luma_words;
  logic [2:0] chroma_words;
  logic [2:0] last_word;
  logic [5:0] luma_last_row;
  logic [4:0] chroma_last_row;
  logic last_row;
  logic [6:0] next_row;
  logic open_current;
  logic open_next;
  logic moved;

  assign chroma = row[6];

  // Row length in words
  assign luma_words = unit_width[6:3];
  assign chroma_words = unit_width[6:4];

  always_comb begin
    if (chroma) begin
      last_word = (chroma_words == 3'd0) ? 3'd0 : chroma_words - 3'd1;
    end else begin
      last_word = (luma_words == 4'd0) ? 3'd0 : 3'(luma_words - 4'd1);
    end
  end

  // Last row of the plane
  assign luma_last_row = 6'(unit_height - 7'd1);
  assign chroma_last_row = 5'(unit_height[6:1] - 6'd1);
  assign last_row = chroma ? (row[4:0] == chroma_last_row) : (row[5:0] == luma_last_row);

  always_comb begin
    if (!last_row) begin
      next_row = row + 7'd1;
    end else if (!chroma) begin
      next_row = 7'd64;
    end else if (!row[5]) begin
      next_row = 7'd96;
    end else begin
      next_row = 7'd0;
    end
  end

  assign row_end = (word == last_word);
  assign unit_end = row_end & last_row & chroma & row[5];

  // Position
  always_ff @(posedge clk) begin
    if (reset) begin
      row <= 7'd0;
      word <= 3'd0;
    end else if (advance) begin
      if (row_end) begin
        row <= next_row;
        word <= 3'd0;
      end else begin
        word <= word + 3'd1;
      end
    end
  end

  // Flag lookahead
  always_ff @(posedge clk) begin
    if (reset) begin
      open_current <= 1'b0;
      open_next <= 1'b0;
      moved <= 1'b0;
    end else begin
      open_current <= row_open[row];
      open_next <= row_open[next_row];
      moved <= advance & row_end;
    end
  end

  assign row_ready = moved ? open_next : open_current;

  // SRAM and word address
  assign sram_select = chroma ? 3'b100 : (row[0] ? 3'b010 : 3'b001);
  assign address = chroma ? {row[5:0], word[1:0]} : {row[5:1], word};

endmodule
