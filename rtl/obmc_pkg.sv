// Shared types, record fields and the AV1 block size tables
package obmc_pkg;

  // Record kinds beyond the block sizes
  localparam logic [4:0] KIND_TILE_START = 5'd30;
  localparam logic [4:0] KIND_FRAME_START = 5'd31;
  localparam int NUM_BLOCK_SIZES = 22;

  // Planes
  localparam logic [1:0] PLANE_Y = 2'd0;
  localparam logic [1:0] PLANE_CB = 2'd1;
  localparam logic [1:0] PLANE_CR = 2'd2;

  // One listed neighbor
  typedef struct packed {
    logic [4:0] offset;
    logic [4:0] step;
    logic [2:0] ref_frame;
    logic [14:0] mv_row;
    logic [14:0] mv_col;
    logic [1:0] filter_x;
    logic [1:0] filter_y;
  } neighbor_t;

  // Block record fields
  typedef struct packed {
    logic [4:0] size;
    logic obmc;
    logic [2:0] ref_frame;
    logic [1:0] filter_x;
    logic [1:0] filter_y;
    logic [14:0] mv_col;
    logic [14:0] mv_row;
    logic [10:0] mi_row;
    logic [9:0] mi_col;
  } block_record_t;

  // Num_4x4_Blocks_Wide, AV1 section 9.3 (additional tables)
  function automatic logic [5:0] blocks_wide(input logic [4:0] size);
    case (size)
      5'd0, 5'd1, 5'd16: blocks_wide = 6'd1;
      5'd2, 5'd3, 5'd4, 5'd18: blocks_wide = 6'd2;
      5'd5, 5'd6, 5'd7, 5'd17, 5'd20: blocks_wide = 6'd4;
      5'd8, 5'd9, 5'd10, 5'd19: blocks_wide = 6'd8;
      5'd11, 5'd12, 5'd13, 5'd21: blocks_wide = 6'd16;
      default: blocks_wide = 6'd32;
    endcase
  endfunction

  // Num_4x4_Blocks_High, AV1 section 9.3
  function automatic logic [5:0] blocks_high(input logic [4:0] size);
    case (size)
      5'd0, 5'd2, 5'd17: blocks_high = 6'd1;
      5'd1, 5'd3, 5'd5, 5'd19: blocks_high = 6'd2;
      5'd4, 5'd6, 5'd8, 5'd16, 5'd21: blocks_high = 6'd4;
      5'd7, 5'd9, 5'd11, 5'd18: blocks_high = 6'd8;
      5'd10, 5'd12, 5'd14, 5'd20: blocks_high = 6'd16;
      default: blocks_high = 6'd32;
    endcase
  endfunction

  // Mi_Width_Log2 and Mi_Height_Log2, AV1 section 9.3
  function automatic logic [2:0] width_log2(input logic [4:0] size);
    case (blocks_wide(size))
      6'd1: width_log2 = 3'd0;
      6'd2: width_log2 = 3'd1;
      6'd4: width_log2 = 3'd2;
      6'd8: width_log2 = 3'd3;
      6'd16: width_log2 = 3'd4;
      default: width_log2 = 3'd5;
    endcase
  endfunction

  function automatic logic [2:0] height_log2(input logic [4:0] size);
    case (blocks_high(size))
      6'd1: height_log2 = 3'd0;
      6'd2: height_log2 = 3'd1;
      6'd4: height_log2 = 3'd2;
      6'd8: height_log2 = 3'd3;
      6'd16: height_log2 = 3'd4;
      default: height_log2 = 3'd5;
    endcase
  endfunction

  // get_plane_residual_size(size, 1) >= BLOCK_8X8 for 4:2:0, AV1 section 5.11.38
  function automatic logic chroma_overlap(input logic [4:0] size);
    case (size)
      5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5: chroma_overlap = 1'b0;
      default: chroma_overlap = 1'b1;
    endcase
  endfunction

endpackage
