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

  // Subpel_Filters[filter][phase][tap], AV1 specification, section 7.11.3.4.
  // Every coefficient is even, which the interpolator relies on.
  function automatic logic signed [8:0] subpel_filter(
    input logic [2:0] filter,
    input logic [3:0] phase,
    input logic [2:0] tap
  );
    logic signed [8:0] taps [8];
    case ({filter, phase})
      // regular
      {3'd0, 4'd0}: taps = '{9'sd0, 9'sd0, 9'sd0, 9'sd128, 9'sd0, 9'sd0, 9'sd0, 9'sd0};
      {3'd0, 4'd1}: taps = '{9'sd0, 9'sd2, -9'sd6, 9'sd126, 9'sd8, -9'sd2, 9'sd0, 9'sd0};
      {3'd0, 4'd2}: taps = '{9'sd0, 9'sd2, -9'sd10, 9'sd122, 9'sd18, -9'sd4, 9'sd0, 9'sd0};
      {3'd0, 4'd3}: taps = '{9'sd0, 9'sd2, -9'sd12, 9'sd116, 9'sd28, -9'sd8, 9'sd2, 9'sd0};
      {3'd0, 4'd4}: taps = '{9'sd0, 9'sd2, -9'sd14, 9'sd110, 9'sd38, -9'sd10, 9'sd2, 9'sd0};
      {3'd0, 4'd5}: taps = '{9'sd0, 9'sd2, -9'sd14, 9'sd102, 9'sd48, -9'sd12, 9'sd2, 9'sd0};
      {3'd0, 4'd6}: taps = '{9'sd0, 9'sd2, -9'sd16, 9'sd94, 9'sd58, -9'sd12, 9'sd2, 9'sd0};
      {3'd0, 4'd7}: taps = '{9'sd0, 9'sd2, -9'sd14, 9'sd84, 9'sd66, -9'sd12, 9'sd2, 9'sd0};
      {3'd0, 4'd8}: taps = '{9'sd0, 9'sd2, -9'sd14, 9'sd76, 9'sd76, -9'sd14, 9'sd2, 9'sd0};
      {3'd0, 4'd9}: taps = '{9'sd0, 9'sd2, -9'sd12, 9'sd66, 9'sd84, -9'sd14, 9'sd2, 9'sd0};
      {3'd0, 4'd10}: taps = '{9'sd0, 9'sd2, -9'sd12, 9'sd58, 9'sd94, -9'sd16, 9'sd2, 9'sd0};
      {3'd0, 4'd11}: taps = '{9'sd0, 9'sd2, -9'sd12, 9'sd48, 9'sd102, -9'sd14, 9'sd2, 9'sd0};
      {3'd0, 4'd12}: taps = '{9'sd0, 9'sd2, -9'sd10, 9'sd38, 9'sd110, -9'sd14, 9'sd2, 9'sd0};
      {3'd0, 4'd13}: taps = '{9'sd0, 9'sd2, -9'sd8, 9'sd28, 9'sd116, -9'sd12, 9'sd2, 9'sd0};
      {3'd0, 4'd14}: taps = '{9'sd0, 9'sd0, -9'sd4, 9'sd18, 9'sd122, -9'sd10, 9'sd2, 9'sd0};
      {3'd0, 4'd15}: taps = '{9'sd0, 9'sd0, -9'sd2, 9'sd8, 9'sd126, -9'sd6, 9'sd2, 9'sd0};
      // smooth
      {3'd1, 4'd0}: taps = '{9'sd0, 9'sd0, 9'sd0, 9'sd128, 9'sd0, 9'sd0, 9'sd0, 9'sd0};
      {3'd1, 4'd1}: taps = '{9'sd0, 9'sd2, 9'sd28, 9'sd62, 9'sd34, 9'sd2, 9'sd0, 9'sd0};
      {3'd1, 4'd2}: taps = '{9'sd0, 9'sd0, 9'sd26, 9'sd62, 9'sd36, 9'sd4, 9'sd0, 9'sd0};
      {3'd1, 4'd3}: taps = '{9'sd0, 9'sd0, 9'sd22, 9'sd62, 9'sd40, 9'sd4, 9'sd0, 9'sd0};
      {3'd1, 4'd4}: taps = '{9'sd0, 9'sd0, 9'sd20, 9'sd60, 9'sd42, 9'sd6, 9'sd0, 9'sd0};
      {3'd1, 4'd5}: taps = '{9'sd0, 9'sd0, 9'sd18, 9'sd58, 9'sd44, 9'sd8, 9'sd0, 9'sd0};
      {3'd1, 4'd6}: taps = '{9'sd0, 9'sd0, 9'sd16, 9'sd56, 9'sd46, 9'sd10, 9'sd0, 9'sd0};
      {3'd1, 4'd7}: taps = '{9'sd0, -9'sd2, 9'sd16, 9'sd54, 9'sd48, 9'sd12, 9'sd0, 9'sd0};
      {3'd1, 4'd8}: taps = '{9'sd0, -9'sd2, 9'sd14, 9'sd52, 9'sd52, 9'sd14, -9'sd2, 9'sd0};
      {3'd1, 4'd9}: taps = '{9'sd0, 9'sd0, 9'sd12, 9'sd48, 9'sd54, 9'sd16, -9'sd2, 9'sd0};
      {3'd1, 4'd10}: taps = '{9'sd0, 9'sd0, 9'sd10, 9'sd46, 9'sd56, 9'sd16, 9'sd0, 9'sd0};
      {3'd1, 4'd11}: taps = '{9'sd0, 9'sd0, 9'sd8, 9'sd44, 9'sd58, 9'sd18, 9'sd0, 9'sd0};
      {3'd1, 4'd12}: taps = '{9'sd0, 9'sd0, 9'sd6, 9'sd42, 9'sd60, 9'sd20, 9'sd0, 9'sd0};
      {3'd1, 4'd13}: taps = '{9'sd0, 9'sd0, 9'sd4, 9'sd40, 9'sd62, 9'sd22, 9'sd0, 9'sd0};
      {3'd1, 4'd14}: taps = '{9'sd0, 9'sd0, 9'sd4, 9'sd36, 9'sd62, 9'sd26, 9'sd0, 9'sd0};
      {3'd1, 4'd15}: taps = '{9'sd0, 9'sd0, 9'sd2, 9'sd34, 9'sd62, 9'sd28, 9'sd2, 9'sd0};
      // sharp
      {3'd2, 4'd0}: taps = '{9'sd0, 9'sd0, 9'sd0, 9'sd128, 9'sd0, 9'sd0, 9'sd0, 9'sd0};
      {3'd2, 4'd1}: taps = '{-9'sd2, 9'sd2, -9'sd6, 9'sd126, 9'sd8, -9'sd2, 9'sd2, 9'sd0};
      {3'd2, 4'd2}: taps = '{-9'sd2, 9'sd6, -9'sd12, 9'sd124, 9'sd16, -9'sd6, 9'sd4, -9'sd2};
      {3'd2, 4'd3}: taps = '{-9'sd2, 9'sd8, -9'sd18, 9'sd120, 9'sd26, -9'sd10, 9'sd6, -9'sd2};
      {3'd2, 4'd4}: taps = '{-9'sd4, 9'sd10, -9'sd22, 9'sd116, 9'sd38, -9'sd14, 9'sd6, -9'sd2};
      {3'd2, 4'd5}: taps = '{-9'sd4, 9'sd10, -9'sd22, 9'sd108, 9'sd48, -9'sd18, 9'sd8, -9'sd2};
      {3'd2, 4'd6}: taps = '{-9'sd4, 9'sd10, -9'sd24, 9'sd100, 9'sd60, -9'sd20, 9'sd8, -9'sd2};
      {3'd2, 4'd7}: taps = '{-9'sd4, 9'sd10, -9'sd24, 9'sd90, 9'sd70, -9'sd22, 9'sd10, -9'sd2};
      {3'd2, 4'd8}: taps = '{-9'sd4, 9'sd12, -9'sd24, 9'sd80, 9'sd80, -9'sd24, 9'sd12, -9'sd4};
      {3'd2, 4'd9}: taps = '{-9'sd2, 9'sd10, -9'sd22, 9'sd70, 9'sd90, -9'sd24, 9'sd10, -9'sd4};
      {3'd2, 4'd10}: taps = '{-9'sd2, 9'sd8, -9'sd20, 9'sd60, 9'sd100, -9'sd24, 9'sd10, -9'sd4};
      {3'd2, 4'd11}: taps = '{-9'sd2, 9'sd8, -9'sd18, 9'sd48, 9'sd108, -9'sd22, 9'sd10, -9'sd4};
      {3'd2, 4'd12}: taps = '{-9'sd2, 9'sd6, -9'sd14, 9'sd38, 9'sd116, -9'sd22, 9'sd10, -9'sd4};
      {3'd2, 4'd13}: taps = '{-9'sd2, 9'sd6, -9'sd10, 9'sd26, 9'sd120, -9'sd18, 9'sd8, -9'sd2};
      {3'd2, 4'd14}: taps = '{-9'sd2, 9'sd4, -9'sd6, 9'sd16, 9'sd124, -9'sd12, 9'sd6, -9'sd2};
      {3'd2, 4'd15}: taps = '{9'sd0, 9'sd2, -9'sd2, 9'sd8, 9'sd126, -9'sd6, 9'sd2, -9'sd2};
      // bilinear
      {3'd3, 4'd0}: taps = '{9'sd0, 9'sd0, 9'sd0, 9'sd128, 9'sd0, 9'sd0, 9'sd0, 9'sd0};
      {3'd3, 4'd1}: taps = '{9'sd0, 9'sd0, 9'sd0, 9'sd120, 9'sd8, 9'sd0, 9'sd0, 9'sd0};
      {3'd3, 4'd2}: taps = '{9'sd0, 9'sd0, 9'sd0, 9'sd112, 9'sd16, 9'sd0, 9'sd0, 9'sd0};
      {3'd3, 4'd3}: taps = '{9'sd0, 9'sd0, 9'sd0, 9'sd104, 9'sd24, 9'sd0, 9'sd0, 9'sd0};
      {3'd3, 4'd4}: taps = '{9'sd0, 9'sd0, 9'sd0, 9'sd96, 9'sd32, 9'sd0, 9'sd0, 9'sd0};
      {3'd3, 4'd5}: taps = '{9'sd0, 9'sd0, 9'sd0, 9'sd88, 9'sd40, 9'sd0, 9'sd0, 9'sd0};
      {3'd3, 4'd6}: taps = '{9'sd0, 9'sd0, 9'sd0, 9'sd80, 9'sd48, 9'sd0, 9'sd0, 9'sd0};
      {3'd3, 4'd7}: taps = '{9'sd0, 9'sd0, 9'sd0, 9'sd72, 9'sd56, 9'sd0, 9'sd0, 9'sd0};
      {3'd3, 4'd8}: taps = '{9'sd0, 9'sd0, 9'sd0, 9'sd64, 9'sd64, 9'sd0, 9'sd0, 9'sd0};
      {3'd3, 4'd9}: taps = '{9'sd0, 9'sd0, 9'sd0, 9'sd56, 9'sd72, 9'sd0, 9'sd0, 9'sd0};
      {3'd3, 4'd10}: taps = '{9'sd0, 9'sd0, 9'sd0, 9'sd48, 9'sd80, 9'sd0, 9'sd0, 9'sd0};
      {3'd3, 4'd11}: taps = '{9'sd0, 9'sd0, 9'sd0, 9'sd40, 9'sd88, 9'sd0, 9'sd0, 9'sd0};
      {3'd3, 4'd12}: taps = '{9'sd0, 9'sd0, 9'sd0, 9'sd32, 9'sd96, 9'sd0, 9'sd0, 9'sd0};
      {3'd3, 4'd13}: taps = '{9'sd0, 9'sd0, 9'sd0, 9'sd24, 9'sd104, 9'sd0, 9'sd0, 9'sd0};
      {3'd3, 4'd14}: taps = '{9'sd0, 9'sd0, 9'sd0, 9'sd16, 9'sd112, 9'sd0, 9'sd0, 9'sd0};
      {3'd3, 4'd15}: taps = '{9'sd0, 9'sd0, 9'sd0, 9'sd8, 9'sd120, 9'sd0, 9'sd0, 9'sd0};
      // regular four-tap
      {3'd4, 4'd0}: taps = '{9'sd0, 9'sd0, 9'sd0, 9'sd128, 9'sd0, 9'sd0, 9'sd0, 9'sd0};
      {3'd4, 4'd1}: taps = '{9'sd0, 9'sd0, -9'sd4, 9'sd126, 9'sd8, -9'sd2, 9'sd0, 9'sd0};
      {3'd4, 4'd2}: taps = '{9'sd0, 9'sd0, -9'sd8, 9'sd122, 9'sd18, -9'sd4, 9'sd0, 9'sd0};
      {3'd4, 4'd3}: taps = '{9'sd0, 9'sd0, -9'sd10, 9'sd116, 9'sd28, -9'sd6, 9'sd0, 9'sd0};
      {3'd4, 4'd4}: taps = '{9'sd0, 9'sd0, -9'sd12, 9'sd110, 9'sd38, -9'sd8, 9'sd0, 9'sd0};
      {3'd4, 4'd5}: taps = '{9'sd0, 9'sd0, -9'sd12, 9'sd102, 9'sd48, -9'sd10, 9'sd0, 9'sd0};
      {3'd4, 4'd6}: taps = '{9'sd0, 9'sd0, -9'sd14, 9'sd94, 9'sd58, -9'sd10, 9'sd0, 9'sd0};
      {3'd4, 4'd7}: taps = '{9'sd0, 9'sd0, -9'sd12, 9'sd84, 9'sd66, -9'sd10, 9'sd0, 9'sd0};
      {3'd4, 4'd8}: taps = '{9'sd0, 9'sd0, -9'sd12, 9'sd76, 9'sd76, -9'sd12, 9'sd0, 9'sd0};
      {3'd4, 4'd9}: taps = '{9'sd0, 9'sd0, -9'sd10, 9'sd66, 9'sd84, -9'sd12, 9'sd0, 9'sd0};
      {3'd4, 4'd10}: taps = '{9'sd0, 9'sd0, -9'sd10, 9'sd58, 9'sd94, -9'sd14, 9'sd0, 9'sd0};
      {3'd4, 4'd11}: taps = '{9'sd0, 9'sd0, -9'sd10, 9'sd48, 9'sd102, -9'sd12, 9'sd0, 9'sd0};
      {3'd4, 4'd12}: taps = '{9'sd0, 9'sd0, -9'sd8, 9'sd38, 9'sd110, -9'sd12, 9'sd0, 9'sd0};
      {3'd4, 4'd13}: taps = '{9'sd0, 9'sd0, -9'sd6, 9'sd28, 9'sd116, -9'sd10, 9'sd0, 9'sd0};
      {3'd4, 4'd14}: taps = '{9'sd0, 9'sd0, -9'sd4, 9'sd18, 9'sd122, -9'sd8, 9'sd0, 9'sd0};
      {3'd4, 4'd15}: taps = '{9'sd0, 9'sd0, -9'sd2, 9'sd8, 9'sd126, -9'sd4, 9'sd0, 9'sd0};
      // smooth four-tap
      {3'd5, 4'd0}: taps = '{9'sd0, 9'sd0, 9'sd0, 9'sd128, 9'sd0, 9'sd0, 9'sd0, 9'sd0};
      {3'd5, 4'd1}: taps = '{9'sd0, 9'sd0, 9'sd30, 9'sd62, 9'sd34, 9'sd2, 9'sd0, 9'sd0};
      {3'd5, 4'd2}: taps = '{9'sd0, 9'sd0, 9'sd26, 9'sd62, 9'sd36, 9'sd4, 9'sd0, 9'sd0};
      {3'd5, 4'd3}: taps = '{9'sd0, 9'sd0, 9'sd22, 9'sd62, 9'sd40, 9'sd4, 9'sd0, 9'sd0};
      {3'd5, 4'd4}: taps = '{9'sd0, 9'sd0, 9'sd20, 9'sd60, 9'sd42, 9'sd6, 9'sd0, 9'sd0};
      {3'd5, 4'd5}: taps = '{9'sd0, 9'sd0, 9'sd18, 9'sd58, 9'sd44, 9'sd8, 9'sd0, 9'sd0};
      {3'd5, 4'd6}: taps = '{9'sd0, 9'sd0, 9'sd16, 9'sd56, 9'sd46, 9'sd10, 9'sd0, 9'sd0};
      {3'd5, 4'd7}: taps = '{9'sd0, 9'sd0, 9'sd14, 9'sd54, 9'sd48, 9'sd12, 9'sd0, 9'sd0};
      {3'd5, 4'd8}: taps = '{9'sd0, 9'sd0, 9'sd12, 9'sd52, 9'sd52, 9'sd12, 9'sd0, 9'sd0};
      {3'd5, 4'd9}: taps = '{9'sd0, 9'sd0, 9'sd12, 9'sd48, 9'sd54, 9'sd14, 9'sd0, 9'sd0};
      {3'd5, 4'd10}: taps = '{9'sd0, 9'sd0, 9'sd10, 9'sd46, 9'sd56, 9'sd16, 9'sd0, 9'sd0};
      {3'd5, 4'd11}: taps = '{9'sd0, 9'sd0, 9'sd8, 9'sd44, 9'sd58, 9'sd18, 9'sd0, 9'sd0};
      {3'd5, 4'd12}: taps = '{9'sd0, 9'sd0, 9'sd6, 9'sd42, 9'sd60, 9'sd20, 9'sd0, 9'sd0};
      {3'd5, 4'd13}: taps = '{9'sd0, 9'sd0, 9'sd4, 9'sd40, 9'sd62, 9'sd22, 9'sd0, 9'sd0};
      {3'd5, 4'd14}: taps = '{9'sd0, 9'sd0, 9'sd4, 9'sd36, 9'sd62, 9'sd26, 9'sd0, 9'sd0};
      {3'd5, 4'd15}: taps = '{9'sd0, 9'sd0, 9'sd2, 9'sd34, 9'sd62, 9'sd30, 9'sd0, 9'sd0};
      default: taps = '{default: 9'sd0};
    endcase
    subpel_filter = taps[tap];
  endfunction

  // Obmc_Mask_2 to Obmc_Mask_32 as get_obmc_mask selects them, AV1 specification, section 7.11.3.9
  function automatic logic [6:0] obmc_mask(input logic [2:0] len_log2, input logic [4:0] index);
    logic [6:0] mask_2 [2];
    logic [6:0] mask_4 [4];
    logic [6:0] mask_8 [8];
    logic [6:0] mask_16 [16];
    logic [6:0] mask_32 [32];
    mask_2 = '{7'd45, 7'd64};
    mask_4 = '{7'd39, 7'd50, 7'd59, 7'd64};
    mask_8 = '{7'd36, 7'd42, 7'd48, 7'd53, 7'd57, 7'd61, 7'd64, 7'd64};
    mask_16 = '{7'd34, 7'd37, 7'd40, 7'd43, 7'd46, 7'd49, 7'd52, 7'd54,
                7'd56, 7'd58, 7'd60, 7'd61, 7'd64, 7'd64, 7'd64, 7'd64};
    mask_32 = '{7'd33, 7'd35, 7'd36, 7'd38, 7'd40, 7'd41, 7'd43, 7'd44,
                7'd45, 7'd47, 7'd48, 7'd50, 7'd51, 7'd52, 7'd53, 7'd55,
                7'd56, 7'd57, 7'd58, 7'd59, 7'd60, 7'd60, 7'd61, 7'd62,
                7'd64, 7'd64, 7'd64, 7'd64, 7'd64, 7'd64, 7'd64, 7'd64};
    case (len_log2)
      3'd1: obmc_mask = mask_2[index[0]];
      3'd2: obmc_mask = mask_4[index[1:0]];
      3'd3: obmc_mask = mask_8[index[2:0]];
      3'd4: obmc_mask = mask_16[index[3:0]];
      default: obmc_mask = mask_32[index];
    endcase
  endfunction

endpackage
