// Register slave and the crossings between hclk and clk
//
// The AHB-Lite slave answers every transfer with zero wait states and keeps the
// staging copy of the configuration set on hclk. At a frame marker the core asks
// for a copy by a four-phase handshake, and it captures the whole set while the
// slave holds it frozen behind CFG_READY. The core keeps a capture only once the
// acknowledge has stayed up past it, and otherwise asks again. The status
// counters come back the other way by the same handshake, run in a loop that
// the slave keeps requesting.
module obmc_regs (
  input  logic clk,
  input  logic reset,
  input  logic hclk,
  input  logic hresetn,
  input  logic test_enable,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,

  input  logic copy_req,
  output logic copy_done,
  output logic [33:0] cfg_base [7][3],
  output logic [9:0] cfg_stride [7][2],
  output logic [13:0] cfg_width_m1 [7],
  output logic [13:0] cfg_height_m1 [7],
  output logic [10:0] cfg_axi_attr,

  input  logic [31:0] miss_count,
  input  logic [31:0] axi_error_count,
  input  logic [31:0] stray_count,
  input  logic [31:0] mismatch_count,
  input  logic [31:0] block_count,
  input  logic axi_error,
  input  logic stray,
  input  logic mismatch,

  output logic halt,
  input  logic fills_idle
);

  localparam logic [31:0] ID_VALUE = 32'h4F42_4D43;
  localparam logic [10:0] ATTR_RESET = 11'h002;

  // Word indices (byte offset / 4)
  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CTRL = 10'd1;
  localparam logic [9:0] INDEX_CFG_READY = 10'd2;
  localparam logic [9:0] INDEX_STATUS = 10'd3;
  localparam logic [9:0] INDEX_MISS = 10'd4;
  localparam logic [9:0] INDEX_AXI_ERROR = 10'd5;
  localparam logic [9:0] INDEX_STRAY = 10'd6;
  localparam logic [9:0] INDEX_MISMATCH = 10'd7;
  localparam logic [9:0] INDEX_BLOCK = 10'd8;
  localparam logic [9:0] INDEX_AXI_ATTR = 10'd9;

  // Registers of one reference, in address order from 0x100 + 0x20 (r - 1)
  localparam int SLOT_Y_LOW = 0;
  localparam int SLOT_Y_HIGH = 1;
  localparam int SLOT_STRIDE = 6;
  localparam int SLOT_SIZE = 7;

  localparam int STATUS_BITS = 5 * 32 + 3;

  // Handshake signals that cross between the domains
  logic cfg_req;
  logic cfg_ack;
  logic stat_req;
  logic stat_ack;
  logic halt_request;
  logic halted;
  logic [STATUS_BITS-1:0] snapshot;

  //--------------------------------------------------------------------------
  // hclk domain
  //--------------------------------------------------------------------------

  logic hreset;
  assign hreset = ~hresetn;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // Address phase
  logic transfer;
  logic write_valid;
  logic [9:0] write_index;
  logic [9:0] read_index;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign read_index = ahb_haddr[11:2];

  always_ff @(posedge hclk) begin
    if (hreset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= transfer & ahb_hwrite & (ahb_hsize == 3'd2);
    end
  end

  always_ff @(posedge hclk) begin
    write_index <= read_index;
  end

  // Data phase write decode
  logic cfg_ready;
  logic set_open;
  logic write_ctrl;
  logic write_ready;
  logic write_attr;
  logic write_reference;
  logic [6:0] write_reference_slot [8];

  assign set_open = ~cfg_ready;
  assign write_ctrl = write_valid & (write_index == INDEX_CTRL);
  assign write_ready = write_valid & (write_index == INDEX_CFG_READY) & ahb_hwdata[0];
  assign write_attr = write_valid & (write_index == INDEX_AXI_ATTR) & set_open;
  assign write_reference = write_valid & (write_index[9:6] == 4'd1) & set_open;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      for (int r = 0; r < 7; r++) begin
        write_reference_slot[slot][r] = write_reference & (write_index[5:3] == 3'(r)) & (write_index[2:0] == 3'(slot));
      end
    end
  end

  // Reset goes in through the data so that one gated clock per register serves both
  logic [31:0] write_data;
  assign write_data = ahb_hwdata & {32{hresetn}};

  // CTRL
  logic halt_request_next;

  assign halt_request_next = write_ctrl ? ahb_hwdata[0] : halt_request;

  always_ff @(posedge hclk) begin
    if (hreset) begin
      halt_request <= 1'b0;
    end else begin
      halt_request <= halt_request_next;
    end
  end

  // CFG_READY and the configuration acknowledge
  logic cfg_req_hclk;
  logic cfg_ready_clear;
  logic cfg_ready_next;

  obmc_sync u_cfg_req_sync (
    .clk(hclk),
    .reset(hreset),
    .async_in(cfg_req),
    .sync_out(cfg_req_hclk)
  );

  assign cfg_ready_clear = cfg_ack & ~cfg_req_hclk;
  assign cfg_ready_next = (cfg_ready | write_ready) & ~cfg_ready_clear;

  always_ff @(posedge hclk) begin
    if (hreset) begin
      cfg_ready <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      cfg_ready <= cfg_ready_next;
      cfg_ack <= cfg_ack ? cfg_req_hclk : (cfg_req_hclk & cfg_ready & ~halt_request);
    end
  end

  // AXI_ATTR: {arqos, arprot, arcache}
  logic attr_clock;
  logic [10:0] stage_attr;

  obmc_clock_gate u_attr_gate (
    .clk(hclk),
    .enable(write_attr | hreset),
    .test_enable(test_enable),
    .gated_clk(attr_clock)
  );

  always_ff @(posedge attr_clock) begin
    if (hreset) begin
      stage_attr <= ATTR_RESET;
    end else begin
      stage_attr <= {ahb_hwdata[11:8], ahb_hwdata[6:4], ahb_hwdata[3:0]};
    end
  end

  // Reference registers
  logic [25:0] stage_base_low [7][3];
  logic [7:0] stage_base_high [7][3];
  logic [19:0] stage_stride [7];
  logic [27:0] stage_size [7];

  for (genvar r = 0; r < 7; r++) begin : g_reference
    for (genvar p = 0; p < 3; p++) begin : g_plane
      logic low_clock;
      logic high_clock;

      obmc_clock_gate u_low_gate (
        .clk(hclk),
        .enable(write_reference_slot[SLOT_Y_LOW + 2 * p][r] | hreset),
        .test_enable(test_enable),
        .gated_clk(low_clock)
      );

      obmc_clock_gate u_high_gate (
        .clk(hclk),
        .enable(write_reference_slot[SLOT_Y_HIGH + 2 * p][r] | hreset),
        .test_enable(test_enable),
        .gated_clk(high_clock)
      );

      logic [25:0] base_low;
      logic [7:0] base_high;

      always_ff @(posedge low_clock) begin
        base_low <= write_data[31:6];
      end

      always_ff @(posedge high_clock) begin
        base_high <= write_data[7:0];
      end

      assign stage_base_low[r][p] = base_low;
      assign stage_base_high[r][p] = base_high;
    end

    logic stride_clock;
    logic size_clock;

    obmc_clock_gate u_stride_gate (
      .clk(hclk),
      .enable(write_reference_slot[SLOT_STRIDE][r] | hreset),
      .test_enable(test_enable),
      .gated_clk(stride_clock)
    );

    obmc_clock_gate u_size_gate (
      .clk(hclk),
      .enable(write_reference_slot[SLOT_SIZE][r] | hreset),
      .test_enable(test_enable),
      .gated_clk(size_clock)
    );

    // {chroma, luma} and {height, width}
    logic [19:0] stride;
    logic [27:0] size;

    always_ff @(posedge stride_clock) begin
      stride <= {write_data[31:22], write_data[15:6]};
    end

    always_ff @(posedge size_clock) begin
      size <= {write_data[29:16], write_data[13:0]};
    end

    assign stage_stride[r] = stride;
    assign stage_size[r] = size;
  end

  // Status loop, requesting side
  logic stat_ack_hclk;
  logic stat_capture;
  logic status_clock;
  logic [STATUS_BITS-1:0] status_copy;
  logic halted_hclk;

  // The acknowledge reads as high out of reset, so a new request waits until
  // the core has dropped an acknowledge left over from before the reset.
  obmc_sync #(
    .RESET_VALUE(1'b1)
  ) u_stat_ack_sync (
    .clk(hclk),
    .reset(hreset),
    .async_in(stat_ack),
    .sync_out(stat_ack_hclk)
  );

  assign stat_capture = stat_req & stat_ack_hclk;

  always_ff @(posedge hclk) begin
    if (hreset) begin
      stat_req <= 1'b0;
    end else begin
      stat_req <= ~stat_ack_hclk;
    end
  end

  obmc_clock_gate u_status_gate (
    .clk(hclk),
    .enable(stat_capture | hreset),
    .test_enable(test_enable),
    .gated_clk(status_clock)
  );

  always_ff @(posedge status_clock) begin
    status_copy <= snapshot & {STATUS_BITS{hresetn}};
  end

  obmc_sync u_halted_sync (
    .clk(hclk),
    .reset(hreset),
    .async_in(halted),
    .sync_out(halted_hclk)
  );

  // No acknowledge starts while CTRL.halt is set, so once STATUS.halted reads 1
  // no copy runs and CFG_READY tells whether the offer is still pending.
  logic status_halted;
  assign status_halted = halted_hclk & halt_request & ~cfg_ack;

  // Read data for the next data phase
  logic [31:0] count_miss;
  logic [31:0] count_axi_error;
  logic [31:0] count_stray;
  logic [31:0] count_mismatch;
  logic [31:0] count_block;
  logic sticky_axi_error;
  logic sticky_stray;
  logic sticky_mismatch;

  assign {count_miss, count_axi_error, count_stray, count_mismatch, count_block, sticky_axi_error, sticky_stray, sticky_mismatch} = status_copy;

  logic [31:0] read_stored;
  logic [31:0] read_mask;
  logic read_is_set;
  logic forward;
  logic [2:0] read_reference;

  assign read_reference = read_index[5:3];

  always_comb begin
    read_stored = 32'd0;
    read_mask = 32'd0;
    read_is_set = 1'b0;
    case (read_index)
      INDEX_ID: read_stored = ID_VALUE;
      INDEX_CTRL: read_stored = {31'd0, halt_request_next};
      INDEX_CFG_READY: read_stored = {31'd0, cfg_ready_next};
      INDEX_STATUS: read_stored = {28'd0, sticky_stray, sticky_mismatch, sticky_axi_error, status_halted};
      INDEX_MISS: read_stored = count_miss;
      INDEX_AXI_ERROR: read_stored = count_axi_error;
      INDEX_STRAY: read_stored = count_stray;
      INDEX_MISMATCH: read_stored = count_mismatch;
      INDEX_BLOCK: read_stored = count_block;
      INDEX_AXI_ATTR: begin
        read_stored = {20'd0, stage_attr[10:7], 1'b0, stage_attr[6:4], stage_attr[3:0]};
        read_mask = 32'h0000_0F7F;
        read_is_set = 1'b1;
      end
      default: begin
        if (read_index[9:6] == 4'd1 && read_reference != 3'd7) begin
          read_is_set = 1'b1;
          case (read_index[2:0])
            3'd0: begin
              read_stored = {stage_base_low[read_reference][0], 6'd0};
              read_mask = 32'hFFFF_FFC0;
            end
            3'd1: begin
              read_stored = {24'd0, stage_base_high[read_reference][0]};
              read_mask = 32'h0000_00FF;
            end
            3'd2: begin
              read_stored = {stage_base_low[read_reference][1], 6'd0};
              read_mask = 32'hFFFF_FFC0;
            end
            3'd3: begin
              read_stored = {24'd0, stage_base_high[read_reference][1]};
              read_mask = 32'h0000_00FF;
            end
            3'd4: begin
              read_stored = {stage_base_low[read_reference][2], 6'd0};
              read_mask = 32'hFFFF_FFC0;
            end
            3'd5: begin
              read_stored = {24'd0, stage_base_high[read_reference][2]};
              read_mask = 32'h0000_00FF;
            end
            3'd6: begin
              read_stored = {stage_stride[read_reference][19:10], 6'd0, stage_stride[read_reference][9:0], 6'd0};
              read_mask = 32'hFFC0_FFC0;
            end
            default: begin
              read_stored = {2'd0, stage_size[read_reference][27:14], 2'd0, stage_size[read_reference][13:0]};
              read_mask = 32'h3FFF_3FFF;
            end
          endcase
        end
      end
    endcase
  end

  // A read right behind a write to the same register returns the new value
  assign forward = write_valid & set_open & read_is_set & (write_index == read_index);

  always_ff @(posedge hclk) begin
    ahb_hrdata <= forward ? (ahb_hwdata & read_mask) : read_stored;
  end

  //--------------------------------------------------------------------------
  // clk domain
  //--------------------------------------------------------------------------

  // Configuration handshake, requesting side
  logic cfg_ack_clk;
  logic copy_start;
  logic cfg_capture;
  logic cfg_holding;
  logic [1:0] hold_count;
  logic hold_done;
  logic capture_clock;

  // As on the status loop, the acknowledge reads as high out of reset.
  obmc_sync #(
    .RESET_VALUE(1'b1)
  ) u_cfg_ack_sync (
    .clk(clk),
    .reset(reset),
    .async_in(cfg_ack),
    .sync_out(cfg_ack_clk)
  );

  // copy_req is held until copy_done. The acknowledge of the finished copy is
  // still high in that cycle, so the held request cannot start a second copy.
  assign copy_start = copy_req & ~cfg_req & ~cfg_ack_clk;
  assign cfg_capture = cfg_req & ~cfg_holding & cfg_ack_clk;

  // A slave reset changes the staging registers and drops cfg_ack on the same
  // hclk edge. If that edge is at or before the capture, the synchronizer's
  // first stage sees the drop two clk edges after the capture at the latest, so
  // the request stays up while cfg_ack_clk is checked for four cycles. A drop
  // discards the capture, and the request then waits for the next offer.
  assign hold_done = cfg_holding & cfg_ack_clk & (hold_count == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_req <= 1'b0;
      cfg_holding <= 1'b0;
      hold_count <= 2'd0;
      copy_done <= 1'b0;
    end else begin
      cfg_req <= cfg_req ? ~hold_done : copy_start;
      cfg_holding <= cfg_holding ? (cfg_ack_clk & ~hold_done) : cfg_capture;
      hold_count <= cfg_holding ? hold_count + 2'd1 : 2'd0;
      copy_done <= hold_done;
    end
  end

  // Capture of the whole set, qualified by the synchronized acknowledge
  obmc_clock_gate u_capture_gate (
    .clk(clk),
    .enable(cfg_capture),
    .test_enable(test_enable),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    for (int r = 0; r < 7; r++) begin
      for (int p = 0; p < 3; p++) begin
        cfg_base[r][p] <= {stage_base_high[r][p], stage_base_low[r][p]};
      end
      cfg_stride[r][0] <= stage_stride[r][9:0];
      cfg_stride[r][1] <= stage_stride[r][19:10];
      cfg_width_m1[r] <= stage_size[r][13:0];
      cfg_height_m1[r] <= stage_size[r][27:14];
    end
    cfg_axi_attr <= stage_attr;
  end

  // Status loop, answering side
  logic stat_req_clk;
  logic snapshot_take;
  logic snapshot_clock;

  obmc_sync u_stat_req_sync (
    .clk(clk),
    .reset(reset),
    .async_in(stat_req),
    .sync_out(stat_req_clk)
  );

  assign snapshot_take = stat_req_clk & ~stat_ack;

  always_ff @(posedge clk) begin
    if (reset) begin
      stat_ack <= 1'b0;
    end else begin
      stat_ack <= stat_req_clk;
    end
  end

  obmc_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot_take),
    .test_enable(test_enable),
    .gated_clk(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot <= {miss_count, axi_error_count, stray_count, mismatch_count, block_count, axi_error, stray, mismatch};
  end

  // Halt and halted
  obmc_sync u_halt_sync (
    .clk(clk),
    .reset(reset),
    .async_in(halt_request),
    .sync_out(halt)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      halted <= 1'b0;
    end else begin
      halted <= halt & fills_idle;
    end
  end

endmodule
