// Command pairing of the sequencer.
// A command waits in a one-entry register until the record queue has a block
// list at its head, and the two are consumed together. Frame markers at the
// head go straight to the engine queue. A paired block is cut into units of at
// most 64x64 in raster order, and each unit is pushed into the writer, reader
// and engine queues in one cycle. A matched block with neighbors keeps its
// list in one of two block slots until the engine releases it.
module obmc_seq_pair (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // Commands
  input  logic cmd_in_valid,
  output logic cmd_in_ready,
  input  logic [63:0] cmd_in_data,

  // Record queue head
  input  logic nq_valid,
  output logic nq_pop,
  input  logic nq_frame,
  input  logic [12:0] nq_width_m1,
  input  logic [12:0] nq_height_m1,
  input  logic [4:0] nq_size,
  input  logic [10:0] nq_mi_row,
  input  logic [9:0] nq_mi_col_tile,
  input  logic [10:0] nq_mi_col,
  input  logic [3:0] nq_above,
  input  logic [3:0] nq_left,
  input  obmc_pkg::neighbor_t nq_nb [8],

  // Writer and reader unit queues
  output logic wu_valid,
  output logic [6:0] wu_uw,
  output logic [6:0] wu_uh,
  output logic wu_last,
  input  logic wu_pop,
  output logic ru_valid,
  output logic [6:0] ru_uw,
  output logic [6:0] ru_uh,
  output logic ru_last,
  input  logic ru_pop,

  // Engine queue head: {frame, width_m1, height_m1} or {unit fields}
  output logic eq_valid,
  output logic eq_frame,
  output logic [12:0] eq_width_m1,
  output logic [12:0] eq_height_m1,
  output logic eq_bypass,
  output logic eq_slot,
  output logic eq_ux,
  output logic eq_uy,
  output logic [6:0] eq_uh,
  output logic eq_last,
  input  logic eq_pop,

  // Block slots
  input  logic slot_release,
  input  logic slot_release_id,
  output logic [4:0] slot_size [2],
  output logic [10:0] slot_mi_row [2],
  output logic [10:0] slot_mi_col [2],
  output logic [3:0] slot_above [2],
  output logic [3:0] slot_left [2],
  output obmc_pkg::neighbor_t slot_nb [2][8],

  // Status
  output logic [31:0] mismatch_count,
  output logic mismatch
);

  import obmc_pkg::*;

  // Command register
  logic cmd_held;
  logic [4:0] cmd_size;
  logic [10:0] cmd_mi_row;
  logic [9:0] cmd_mi_col;
  logic cmd_take;
  logic cmd_clk;

  assign cmd_in_ready = !cmd_held;
  assign cmd_take = cmd_in_valid && !cmd_held;

  obmc_clock_gate u_cmd_gate (
    .clk(clk),
    .enable(cmd_take),
    .test_enable(test_enable),
    .gated_clk(cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_size <= cmd_in_data[63:59];
    cmd_mi_row <= cmd_in_data[20:10];
    cmd_mi_col <= cmd_in_data[9:0];
  end

  // Unit split state
  logic split_busy;
  logic split_bypass;
  logic split_slot;
  logic split_wide;
  logic split_tall;
  logic split_ux;
  logic split_uy;
  logic [6:0] split_uw;
  logic [6:0] split_uh;
  logic split_last;
  logic split_clk;

  // Queues
  logic wu_room;
  logic ru_room;
  logic eq_room;
  logic unit_push;
  logic frame_push;
  logic eq_push;
  logic [26:0] eq_push_data;
  logic [26:0] eq_head;

  // Slots
  logic [1:0] slot_busy;
  logic slot_free;
  logic slot_pick;

  // Pairing decision
  logic head_ready;
  logic block_match;
  logic block_blend;
  logic pair_take;
  logic [5:0] block_w4;
  logic [5:0] block_h4;

  assign head_ready = nq_valid && !nq_pop && !split_busy;
  assign frame_push = head_ready && nq_frame && eq_room;
  assign block_match = cmd_size == nq_size && cmd_mi_row == nq_mi_row && cmd_mi_col == nq_mi_col_tile;
  assign block_blend = block_match && (nq_above != 4'd0 || nq_left != 4'd0);
  assign slot_free = slot_busy != 2'b11;
  assign slot_pick = slot_busy[0];
  assign pair_take = head_ready && !nq_frame && cmd_held && (slot_free || !block_blend);
  assign block_w4 = blocks_wide(cmd_size);
  assign block_h4 = blocks_high(cmd_size);

  obmc_clock_gate u_split_gate (
    .clk(clk),
    .enable(pair_take),
    .test_enable(test_enable),
    .gated_clk(split_clk)
  );

  always_ff @(posedge split_clk) begin
    split_bypass <= !block_blend;
    split_slot <= slot_pick;
    split_wide <= block_w4[5];
    split_tall <= block_h4[5];
    split_uw <= block_w4[5] ? 7'd64 : {block_w4[4:0], 2'b00};
    split_uh <= block_h4[5] ? 7'd64 : {block_h4[4:0], 2'b00};
  end

  // Unit order is raster within the block
  assign unit_push = split_busy && wu_room && ru_room && eq_room;
  assign split_last = (split_ux || !split_wide) && (split_uy || !split_tall);

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_held <= 1'b0;
      nq_pop <= 1'b0;
      split_busy <= 1'b0;
      split_ux <= 1'b0;
      split_uy <= 1'b0;
      slot_busy <= '0;
      mismatch <= 1'b0;
    end else begin
      nq_pop <= frame_push || pair_take;

      if (cmd_take) begin
        cmd_held <= 1'b1;
      end else if (pair_take) begin
        cmd_held <= 1'b0;
      end

      if (pair_take) begin
        split_busy <= 1'b1;
        split_ux <= 1'b0;
        split_uy <= 1'b0;
      end else if (unit_push) begin
        if (split_last) begin
          split_busy <= 1'b0;
        end else if (split_ux || !split_wide) begin
          split_ux <= 1'b0;
          split_uy <= 1'b1;
        end else begin
          split_ux <= 1'b1;
        end
      end

      for (int s = 0; s < 2; s++) begin
        if (pair_take && block_blend && slot_pick == s[0]) begin
          slot_busy[s] <= 1'b1;
        end else if (slot_release && slot_release_id == s[0]) begin
          slot_busy[s] <= 1'b0;
        end
      end

      if (pair_take && !block_match) begin
        mismatch <= 1'b1;
      end
    end
  end

  // Mismatch counter
  logic count_clk;

  obmc_clock_gate u_count_gate (
    .clk(clk),
    .enable(reset || (pair_take && !block_match)),
    .test_enable(test_enable),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      mismatch_count <= '0;
    end else begin
      mismatch_count <= mismatch_count + 32'd1;
    end
  end

  // Block slots
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic slot_clk;
    logic [4:0] stored_size;
    logic [10:0] stored_mi_row;
    logic [10:0] stored_mi_col;
    logic [3:0] stored_above;
    logic [3:0] stored_left;
    neighbor_t stored_nb [8];

    obmc_clock_gate u_slot_gate (
      .clk(clk),
      .enable(pair_take && block_blend && slot_pick == s),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_size <= nq_size;
      stored_mi_row <= nq_mi_row;
      stored_mi_col <= nq_mi_col;
      stored_above <= nq_above;
      stored_left <= nq_left;
      stored_nb <= nq_nb;
    end

    assign slot_size[s] = stored_size;
    assign slot_mi_row[s] = stored_mi_row;
    assign slot_mi_col[s] = stored_mi_col;
    assign slot_above[s] = stored_above;
    assign slot_left[s] = stored_left;
    assign slot_nb[s] = stored_nb;
  end

  // Queues
  obmc_seq_fifo #(.WIDTH(15)) u_writer_queue (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .push(unit_push),
    .push_data({split_uw, split_uh, split_last}),
    .pop(wu_pop),
    .valid(wu_valid),
    .room(wu_room),
    .head({wu_uw, wu_uh, wu_last})
  );

  obmc_seq_fifo #(.WIDTH(15)) u_reader_queue (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .push(unit_push),
    .push_data({split_uw, split_uh, split_last}),
    .pop(ru_pop),
    .valid(ru_valid),
    .room(ru_room),
    .head({ru_uw, ru_uh, ru_last})
  );

  assign eq_push = frame_push || unit_push;

  always_comb begin
    if (frame_push) begin
      eq_push_data = {1'b1, nq_width_m1, nq_height_m1};
    end else begin
      eq_push_data = {1'b0, 14'd0, split_bypass, split_slot, split_ux, split_uy, split_uh, split_last};
    end
  end

  obmc_seq_fifo #(.WIDTH(27)) u_engine_queue (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .push(eq_push),
    .push_data(eq_push_data),
    .pop(eq_pop),
    .valid(eq_valid),
    .room(eq_room),
    .head(eq_head)
  );

  assign eq_frame = eq_head[26];
  assign eq_width_m1 = eq_head[25:13];
  assign eq_height_m1 = eq_head[12:0];
  assign eq_bypass = eq_head[11];
  assign eq_slot = eq_head[10];
  assign eq_ux = eq_head[9];
  assign eq_uy = eq_head[8];
  assign eq_uh = eq_head[7:1];
  assign eq_last = eq_head[0];

endmodule
