// Mode-info scanner
//
// Every block record updates the above-row store (two 256x64 SRAMs, one entry per
// 8-sample column of the tile) and the left-column store (16 flop entries, one per
// 8-sample row of a 128-row band). Before an OBMC block's own record updates them,
// we walk its above and then its left neighbors as AV1 section 7.11.3.10 does, one
// candidate every three cycles, and build the list straight into a free slot of
// the three-entry record queue. Frame-start and tile-start records clear both stores.
module obmc_scanner
  import obmc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic mi_in_valid,
  output logic mi_in_ready,
  input  logic [63:0] mi_in_data,

  output logic nq_valid,
  input  logic nq_pop,
  output logic nq_frame,
  output logic [12:0] nq_width_m1,
  output logic [12:0] nq_height_m1,
  output logic [4:0] nq_size,
  output logic [10:0] nq_mi_row,
  output logic [9:0] nq_mi_col_tile,
  output logic [10:0] nq_mi_col,
  output logic [3:0] nq_above,
  output logic [3:0] nq_left,
  output neighbor_t nq_nb [8]
);

  // Store entry: the candidate's step code (log2(step4) - 1), then the fields
  // that a listed neighbor carries, in neighbor_t order.
  typedef struct packed {
    logic [1:0] step_code;
    logic [2:0] ref_frame;
    logic [14:0] mv_row;
    logic [14:0] mv_col;
    logic [1:0] filter_x;
    logic [1:0] filter_y;
  } entry_t;

  localparam int ENTRY_BITS = 39;

  // Queue entry apart from the neighbors. The record's low 26 bits hold mi_row
  // and mi_col for a block, and the frame size for a frame marker.
  typedef struct packed {
    logic frame;
    logic [4:0] size;
    logic [25:0] low_bits;
    logic [10:0] mi_col;
    logic [3:0] left;
    logic [3:0] above;
  } header_t;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    SPAN,
    SLOT,
    ISSUE,
    READ,
    EVAL,
    COMMIT,
    UPDATE,
    MARKER,
    CLEAR
  } state_t;

  // Clip3(2, 16, 1 << size_log2) as log2(step4) - 1
  function automatic logic [1:0] step_code(input logic [2:0] size_log2);
    case (size_log2)
      3'd0, 3'd1: step_code = 2'd0;
      3'd2: step_code = 2'd1;
      3'd3: step_code = 2'd2;
      default: step_code = 2'd3;
    endcase
  endfunction

  function automatic logic [2:0] count_limit(input logic [2:0] size_log2);
    count_limit = (size_log2 > 3'd4) ? 3'd4 : size_log2;
  endfunction

  state_t state;
  state_t state_next;

  //--------------------------------------------------------------------------
  // Record intake
  //--------------------------------------------------------------------------

  logic accept;
  logic record_clock;
  logic [63:0] record;

  assign accept = mi_in_valid & mi_in_ready;

  obmc_clock_gate u_record_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(test_enable),
    .gated_clk(record_clock)
  );

  always_ff @(posedge record_clock) begin
    record <= mi_in_data;
  end

  logic [4:0] kind;
  logic [10:0] mi_row;
  logic [9:0] mi_col;
  logic [5:0] block_wide;
  logic [5:0] block_high;
  logic is_frame;
  logic is_tile;
  logic is_block;

  assign kind = record[63:59];
  assign mi_row = record[20:10];
  assign mi_col = record[9:0];
  assign block_wide = blocks_wide(kind);
  assign block_high = blocks_high(kind);
  assign is_frame = kind == KIND_FRAME_START;
  assign is_tile = kind == KIND_TILE_START;
  assign is_block = kind < 5'(NUM_BLOCK_SIZES);

  logic seen_frame;

  always_ff @(posedge clk) begin
    if (reset) begin
      seen_frame <= 1'b0;
    end else if (state == DECODE && is_frame) begin
      seen_frame <= 1'b1;
    end
  end

  // Frame and tile geometry
  logic frame_clock;
  logic tile_clock;
  logic [11:0] mi_cols;
  logic [11:0] mi_rows;
  logic [10:0] mi_col_start;
  logic [10:0] mi_row_start;
  logic [11:0] cols_after_start;

  obmc_clock_gate u_frame_gate (
    .clk(clk),
    .enable(state == DECODE && is_frame),
    .test_enable(test_enable),
    .gated_clk(frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    mi_cols <= {11'({1'b0, record[12:0]} + 14'd8 >> 3), 1'b0};
    mi_rows <= {11'({1'b0, record[25:13]} + 14'd8 >> 3), 1'b0};
  end

  obmc_clock_gate u_tile_gate (
    .clk(clk),
    .enable(state == DECODE && is_tile && seen_frame),
    .test_enable(test_enable),
    .gated_clk(tile_clock)
  );

  always_ff @(posedge tile_clock) begin
    mi_col_start <= record[10:0];
    mi_row_start <= record[21:11];
  end

  always_ff @(posedge clk) begin
    cols_after_start <= mi_cols - {1'b0, mi_col_start};
  end

  //--------------------------------------------------------------------------
  // Block setup, two free-running stages behind the record register
  //--------------------------------------------------------------------------

  logic [11:0] cols_left;
  logic [11:0] rows_left;
  logic [10:0] mi_col_frame;
  logic [8:0] last_entry;
  logic [3:0] last_row_entry;
  logic above_available;
  logic [2:0] limit_above;
  logic [2:0] limit_left;

  always_ff @(posedge clk) begin
    cols_left <= cols_after_start - {2'd0, mi_col};
    rows_left <= mi_rows - {1'b0, mi_row};
    mi_col_frame <= mi_col_start + {1'b0, mi_col};
    last_entry <= 9'((mi_col + 10'(block_wide) - 10'd1) >> 1);
    last_row_entry <= 4'((mi_row[4:0] + 5'(block_high) - 5'd1) >> 1);
    above_available <= mi_row > mi_row_start;
    limit_above <= count_limit(width_log2(kind));
    limit_left <= count_limit(height_log2(kind));
  end

  logic [5:0] span_above;
  logic [5:0] span_left;

  always_ff @(posedge clk) begin
    if (!above_available) begin
      span_above <= 6'd0;
    end else if (cols_left < 12'(block_wide)) begin
      span_above <= cols_left[5:0];
    end else begin
      span_above <= block_wide;
    end

    if (mi_col == 10'd0) begin
      span_left <= 6'd0;
    end else if (rows_left < 12'(block_high)) begin
      span_left <= rows_left[5:0];
    end else begin
      span_left <= block_high;
    end
  end

  logic obmc_block;
  assign obmc_block = record[58] & (block_wide >= 6'd2) & (block_high >= 6'd2);

  // Store words written by this record
  entry_t above_word;
  entry_t left_word;

  assign above_word = {step_code(width_log2(kind)), record[57:55], record[35:21], record[50:36], record[54:53], record[52:51]};
  assign left_word = {step_code(height_log2(kind)), record[57:55], record[35:21], record[50:36], record[54:53], record[52:51]};

  //--------------------------------------------------------------------------
  // Walk state
  //--------------------------------------------------------------------------

  logic side;
  logic [5:0] offset;
  logic [2:0] count;
  logic [2:0] count_above;
  logic [9:0] position;
  logic position_clock;
  logic position_load;
  logic [9:0] position_next;
  entry_t candidate;
  logic [4:0] step;
  logic listed;
  logic walk_go;

  assign step = 5'd2 << candidate.step_code;
  assign listed = candidate.ref_frame != 3'd0;
  assign walk_go = side ? (offset < span_left && count < limit_left) : (offset < span_above && count < limit_above);

  always_ff @(posedge clk) begin
    case (state)
      SLOT: begin
        side <= 1'b0;
        offset <= 6'd0;
        count <= 3'd0;
      end
      ISSUE: begin
        if (!walk_go && !side) begin
          side <= 1'b1;
          offset <= 6'd0;
          count <= 3'd0;
          count_above <= count;
        end
      end
      EVAL: begin
        offset <= offset + 6'(step);
        count <= count + 3'(listed);
      end
      default: begin
      end
    endcase
  end

  // One address register serves the walk, the update and the clear, so the
  // SRAM address pins come straight from flops.
  always_comb begin
    position_load = 1'b1;
    position_next = position + 10'd4;
    case (state)
      DECODE: position_next = 10'd0;
      SPAN: position_next = mi_col;
      COMMIT: position_next = mi_col;
      MARKER: position_next = 10'd0;
      ISSUE: begin
        position_load = !walk_go && !side;
        position_next = {5'd0, mi_row[4:0]};
      end
      EVAL: position_next = position + 10'(step);
      UPDATE: position_load = 1'b1;
      CLEAR: position_load = 1'b1;
      default: position_load = 1'b0;
    endcase
  end

  obmc_clock_gate u_position_gate (
    .clk(clk),
    .enable(position_load),
    .test_enable(test_enable),
    .gated_clk(position_clock)
  );

  always_ff @(posedge position_clock) begin
    position <= position_next;
  end

  //--------------------------------------------------------------------------
  // Above-row store
  //--------------------------------------------------------------------------

  logic at_first;
  logic at_last;
  logic clear_done;
  logic [1:0] bank_enable;
  logic [1:0] bank_write_cover;
  logic bank_write;
  logic [63:0] bank_write_data;
  logic [63:0] bank_read_data [2];

  assign at_first = position[9:2] == mi_col[9:2];
  assign at_last = position[9:2] == last_entry[8:1];
  assign clear_done = position[9:2] == 8'hFF;

  assign bank_write = state == UPDATE || state == CLEAR;
  assign bank_write_data = (state == CLEAR) ? 64'd0 : {(64 - ENTRY_BITS)'(0), above_word};

  // Bank 0 holds even entries and bank 1 odd ones. The first address may start
  // on an odd entry and the last may end on an even one.
  assign bank_write_cover[0] = !(at_first && mi_col[1]);
  assign bank_write_cover[1] = !(at_last && !last_entry[0]);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_comb begin
      case (state)
        ISSUE: bank_enable[bank] = walk_go && !side && position[1] == 1'(bank);
        UPDATE: bank_enable[bank] = bank_write_cover[bank];
        CLEAR: bank_enable[bank] = 1'b1;
        default: bank_enable[bank] = 1'b0;
      endcase
    end

    obmc_sram_256x64 u_above (
      .clk(clk),
      .enable(bank_enable[bank]),
      .write(bank_write),
      .address(position[9:2]),
      .write_data(bank_write_data),
      .read_data(bank_read_data[bank])
    );
  end

  //--------------------------------------------------------------------------
  // Left-column store
  //--------------------------------------------------------------------------

  entry_t left_store [16];
  entry_t left_write_data;
  logic left_clear;
  logic [15:0] left_cover;

  assign left_clear = state == CLEAR && position[9:2] == 8'd0;
  assign left_write_data = left_clear ? '0 : left_word;
  assign left_cover = (16'hFFFF << mi_row[4:1]) & (16'hFFFF >> (4'd15 - last_row_entry));

  for (genvar index = 0; index < 16; index++) begin : g_left
    logic write_enable;
    logic entry_clock;
    entry_t entry;

    assign write_enable = left_clear || (state == UPDATE && left_cover[index]);

    obmc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write_enable),
      .test_enable(test_enable),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= left_write_data;
    end

    assign left_store[index] = entry;
  end

  // Candidate read, registered in the cycle after the SRAM access
  always_ff @(posedge clk) begin
    if (side) begin
      candidate <= left_store[position[4:1]];
    end else begin
      candidate <= bank_read_data[position[1]][ENTRY_BITS-1:0];
    end
  end

  //--------------------------------------------------------------------------
  // Record queue
  //--------------------------------------------------------------------------

  logic [2:0] queue_valid;
  logic [2:0] queue_valid_shifted;
  logic pop;
  logic queue_full;
  logic [3:0] free_slot;
  logic [2:0] write_slot;
  logic header_write;
  logic neighbor_write;
  logic [2:0] neighbor_index;
  header_t header_data;
  neighbor_t neighbor_data;
  header_t queue_header [3];
  neighbor_t queue_neighbor [3][8];

  assign pop = nq_pop & queue_valid[0];
  assign queue_full = queue_valid[2];
  assign queue_valid_shifted = pop ? {1'b0, queue_valid[2:1]} : queue_valid;

  // The slot being built moves down with the queue when the head is popped
  assign free_slot = {queue_valid[2], queue_valid[1:0] & ~queue_valid[2:1], ~queue_valid[0]};
  assign write_slot = pop ? free_slot[3:1] : free_slot[2:0];

  assign header_write = (state == COMMIT) || (state == MARKER && !queue_full);
  assign neighbor_write = state == EVAL && listed;
  assign neighbor_index = {side, count[1:0]};

  always_comb begin
    header_data.frame = state == MARKER;
    header_data.size = kind;
    header_data.low_bits = record[25:0];
    header_data.mi_col = mi_col_frame;
    header_data.left = 4'd0;
    header_data.above = 4'd0;
    if (state == COMMIT) begin
      header_data.left = 4'((5'd1 << count) - 5'd1);
      header_data.above = 4'((5'd1 << count_above) - 5'd1);
    end
  end

  assign neighbor_data = {offset[4:0], step, candidate.ref_frame, candidate.mv_row, candidate.mv_col, candidate.filter_x, candidate.filter_y};

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= 3'd0;
    end else if (header_write) begin
      queue_valid <= {queue_valid_shifted[1:0], 1'b1};
    end else begin
      queue_valid <= queue_valid_shifted;
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic shift;
    logic header_load;
    logic header_clock;
    header_t header;
    header_t header_above;

    if (slot < 2) begin : g_shift
      assign shift = pop;
      assign header_above = queue_header[slot + 1];
    end else begin : g_tail
      assign shift = 1'b0;
      assign header_above = header_data;
    end

    assign header_load = header_write && write_slot[slot];

    obmc_clock_gate u_header_gate (
      .clk(clk),
      .enable(shift || header_load),
      .test_enable(test_enable),
      .gated_clk(header_clock)
    );

    always_ff @(posedge header_clock) begin
      header <= header_load ? header_data : header_above;
    end

    assign queue_header[slot] = header;

    for (genvar k = 0; k < 8; k++) begin : g_neighbor
      logic neighbor_load;
      logic neighbor_clock;
      neighbor_t neighbor;
      neighbor_t neighbor_above;

      if (slot < 2) begin : g_shift
        assign neighbor_above = queue_neighbor[slot + 1][k];
      end else begin : g_tail
        assign neighbor_above = neighbor_data;
      end

      assign neighbor_load = neighbor_write && write_slot[slot] && neighbor_index == 3'(k);

      obmc_clock_gate u_neighbor_gate (
        .clk(clk),
        .enable(shift || neighbor_load),
        .test_enable(test_enable),
        .gated_clk(neighbor_clock)
      );

      always_ff @(posedge neighbor_clock) begin
        neighbor <= neighbor_load ? neighbor_data : neighbor_above;
      end

      assign queue_neighbor[slot][k] = neighbor;
    end
  end

  assign nq_valid = queue_valid[0];
  assign nq_frame = queue_header[0].frame;
  assign nq_width_m1 = queue_header[0].low_bits[12:0];
  assign nq_height_m1 = queue_header[0].low_bits[25:13];
  assign nq_size = queue_header[0].size;
  assign nq_mi_row = queue_header[0].low_bits[20:10];
  assign nq_mi_col_tile = queue_header[0].low_bits[9:0];
  assign nq_mi_col = queue_header[0].mi_col;
  assign nq_above = queue_header[0].above;
  assign nq_left = queue_header[0].left;
  assign nq_nb = queue_neighbor[0];

  //--------------------------------------------------------------------------
  // Control
  //--------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (is_frame) begin
          state_next = MARKER;
        end else if (!seen_frame) begin
          state_next = IDLE;
        end else if (is_tile) begin
          state_next = CLEAR;
        end else if (is_block) begin
          state_next = SPAN;
        end else begin
          state_next = IDLE;
        end
      end
      SPAN: state_next = obmc_block ? SLOT : UPDATE;
      SLOT: begin
        if (!queue_full) begin
          state_next = ISSUE;
        end
      end
      ISSUE: begin
        if (walk_go) begin
          state_next = READ;
        end else if (side) begin
          state_next = COMMIT;
        end
      end
      READ: state_next = EVAL;
      EVAL: state_next = ISSUE;
      COMMIT: state_next = UPDATE;
      UPDATE: begin
        if (at_last) begin
          state_next = IDLE;
        end
      end
      MARKER: begin
        if (!queue_full) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (clear_done) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      mi_in_ready <= 1'b0;
    end else begin
      state <= state_next;
      mi_in_ready <= state_next == IDLE;
    end
  end

  pop_needs_entry: assert property (@(posedge clk) disable iff (reset) nq_pop |-> nq_valid);

endmodule
