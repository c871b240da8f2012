// OBMC blender top: port registers, resets and the units in data-flow order
module obmc #(
  parameter int LANES = 4,
  localparam int SW = (LANES >= 4) ? 8 : 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,

  // Commands, whose reserved bits 58:21 are not carried
  input  logic cmd_valid,
  output logic cmd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Mode-info records
  input  logic mi_valid,
  output logic mi_ready,
  input  logic [63:0] mi_data,

  // Prediction, whose upper six bits of each container are not carried
  input  logic pred_valid,
  output logic pred_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] pred_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Blended output
  output logic out_valid,
  input  logic out_ready,
  output logic [127:0] out_data,

  // AXI4 read master
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [39:0] axi_araddr,
  output logic [1:0] axi_arid,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  output logic axi_arlock,
  output logic [3:0] axi_arcache,
  output logic [2:0] axi_arprot,
  output logic [3:0] axi_arqos,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0] axi_rid,
  input  logic [1:0] axi_rresp,
  // The cache counts the beats of each burst instead.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */

  // AHB-Lite register slave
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

  // Test
  input  logic scan_en,
  input  logic test_mode,
  // The chains are stitched in the layout, which connects scan_in there.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Core reset copies, one per port group or unit, and eight for the groups of
  // the cache's tag array
  localparam int RESET_CMD = 0;
  localparam int RESET_MI = 1;
  localparam int RESET_PRED = 2;
  localparam int RESET_REGS = 3;
  localparam int RESET_SCANNER = 4;
  localparam int RESET_SEQUENCER = 5;
  localparam int RESET_CACHE = 6;
  localparam int RESET_AXI = 7;
  localparam int RESET_INTERP = 8;
  localparam int RESET_BLENDER = 9;
  localparam int RESET_BUFFER = 10;
  localparam int RESET_OUT = 11;
  localparam int RESET_TAGS = 12;
  localparam int RESET_COPIES = 20;

  logic [RESET_COPIES-1:0] reset;
  // Ready and valid outputs are closed by the synchronizer's second stage, on
  // the edge at which the core reset starts; the units follow one edge later.
  logic ports_closed;
  logic cmd_ready_unit;
  logic mi_ready_unit;
  logic pred_ready_unit;
  logic out_valid_unit;
  logic axi_arvalid_unit;
  logic axi_rready_unit;
  logic test_enable;

  // Input streams behind their skids
  logic cmd_in_valid;
  logic cmd_in_ready;
  logic [25:0] cmd_fields;
  logic mi_in_valid;
  logic mi_in_ready;
  logic [63:0] mi_in_data;
  logic pred_in_valid;
  logic pred_in_ready;
  logic [79:0] pred_samples;
  logic [79:0] pred_in_samples;

  // Record queue
  logic nq_valid;
  logic nq_pop;
  logic nq_frame;
  logic [12:0] nq_width_m1;
  logic [12:0] nq_height_m1;
  logic [4:0] nq_size;
  logic [10:0] nq_mi_row;
  logic [9:0] nq_mi_col_tile;
  logic [10:0] nq_mi_col;
  logic [3:0] nq_above;
  logic [3:0] nq_left;
  obmc_pkg::neighbor_t nq_nb [8];

  // Configuration and status
  logic copy_req;
  logic copy_done;
  logic [33:0] cfg_base [7][3];
  logic [9:0] cfg_stride [7][2];
  logic [13:0] cfg_width_m1 [7];
  logic [13:0] cfg_height_m1 [7];
  logic [10:0] cfg_axi_attr;
  logic [31:0] miss_count;
  logic [31:0] axi_error_count;
  logic [31:0] stray_count;
  logic [31:0] mismatch_count;
  logic [31:0] block_count;
  logic axi_error;
  logic stray;
  logic mismatch;
  logic halt;
  logic fills_idle;

  // Lookup, bank read and aligner control
  logic lk_valid;
  logic [27:0] lk_key;
  logic [7:0][3:0][5:0] lk_set;
  logic lk_hit;
  logic [1:0] lk_way;
  logic lk_miss;
  logic [3:0] rd_en;
  logic [7:0] rd_addr [4];
  logic al_valid;
  logic [1:0] al_word;
  logic [7:0] al_pos [SW];
  logic [4:0] al_last;
  logic inv_req;
  logic inv_done;
  logic tap_valid;
  logic [9:0] tap_data [LANES][8];
  logic [LANES-1:0][7:0][9:0] interp_taps;

  // Interpolator step and output
  logic st_valid;
  logic st_fetch;
  logic st_emit;
  logic [2:0] st_hfilter;
  logic [3:0] st_hphase [SW];
  logic [SW-1:0][3:0] interp_hphase;
  logic [2:0] st_vfilter;
  logic [3:0] st_vphase;
  logic ob_valid;
  logic [LANES-1:0][9:0] ob_data;

  // Blender step
  logic bl_valid;
  logic [1:0] bl_plane;
  logic [5:0] bl_row;
  logic [2:0] bl_word;
  logic [2:0] bl_first;
  logic [3:0] bl_count;
  logic bl_left;
  logic [2:0] bl_len_log2;
  logic [4:0] bl_dist;

  // Buffer ports
  logic hr_valid;
  logic [1:0] hr_plane;
  logic [5:0] hr_row;
  logic [2:0] hr_word;
  logic [127:0] hr_data;
  logic hw_valid;
  logic [1:0] hw_plane;
  logic [5:0] hw_row;
  logic [2:0] hw_word;
  logic [127:0] hw_data;

  // Unit queues and row flags
  logic wu_valid;
  logic [6:0] wu_uw;
  logic [6:0] wu_uh;
  logic wu_pop;
  logic ru_valid;
  logic [6:0] ru_uw;
  logic [6:0] ru_uh;
  logic ru_last;
  logic ru_pop;
  logic fin_valid;
  logic [6:0] fin_index;
  logic [127:0] row_held;

  // Resets and test
  obmc_reset_sync #(
    .COPIES(RESET_COPIES)
  ) u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .ports_closed(ports_closed),
    .reset(reset)
  );

  assign cmd_ready = cmd_ready_unit & ~ports_closed;
  assign mi_ready = mi_ready_unit & ~ports_closed;
  assign pred_ready = pred_ready_unit & ~ports_closed;
  assign out_valid = out_valid_unit & ~ports_closed;
  assign axi_arvalid = axi_arvalid_unit & ~ports_closed;
  assign axi_rready = axi_rready_unit & ~ports_closed;

  assign test_enable = scan_en | test_mode;
  assign scan_out = '0;

  // Input skids. Only the fields that the core reads are carried: the
  // command's size and position, and the ten sample bits of each container.
  obmc_skid #(
    .WIDTH(26)
  ) u_cmd_skid (
    .clk(clk),
    .reset(reset[RESET_CMD]),
    .test_enable(test_enable),
    .in_valid(cmd_valid),
    .in_ready(cmd_ready_unit),
    .in_data({cmd_data[63:59], cmd_data[20:0]}),
    .out_valid(cmd_in_valid),
    .out_ready(cmd_in_ready),
    .out_data(cmd_fields)
  );

  obmc_skid #(
    .WIDTH(64)
  ) u_mi_skid (
    .clk(clk),
    .reset(reset[RESET_MI]),
    .test_enable(test_enable),
    .in_valid(mi_valid),
    .in_ready(mi_ready_unit),
    .in_data(mi_data),
    .out_valid(mi_in_valid),
    .out_ready(mi_in_ready),
    .out_data(mi_in_data)
  );

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pred_samples[10 * k +: 10] = pred_data[16 * k +: 10];
    end
  end

  obmc_skid #(
    .WIDTH(80)
  ) u_pred_skid (
    .clk(clk),
    .reset(reset[RESET_PRED]),
    .test_enable(test_enable),
    .in_valid(pred_valid),
    .in_ready(pred_ready_unit),
    .in_data(pred_samples),
    .out_valid(pred_in_valid),
    .out_ready(pred_in_ready),
    .out_data(pred_in_samples)
  );

  // Register slave
  obmc_regs u_regs (
    .clk(clk),
    .reset(reset[RESET_REGS]),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_enable(test_enable),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .copy_req(copy_req),
    .copy_done(copy_done),
    .cfg_base(cfg_base),
    .cfg_stride(cfg_stride),
    .cfg_width_m1(cfg_width_m1),
    .cfg_height_m1(cfg_height_m1),
    .cfg_axi_attr(cfg_axi_attr),
    .miss_count(miss_count),
    .axi_error_count(axi_error_count),
    .stray_count(stray_count),
    .mismatch_count(mismatch_count),
    .block_count(block_count),
    .axi_error(axi_error),
    .stray(stray),
    .mismatch(mismatch),
    .halt(halt),
    .fills_idle(fills_idle)
  );

  // Mode-info scanner
  obmc_scanner u_scanner (
    .clk(clk),
    .reset(reset[RESET_SCANNER]),
    .test_enable(test_enable),
    .mi_in_valid(mi_in_valid),
    .mi_in_ready(mi_in_ready),
    .mi_in_data(mi_in_data),
    .nq_valid(nq_valid),
    .nq_pop(nq_pop),
    .nq_frame(nq_frame),
    .nq_width_m1(nq_width_m1),
    .nq_height_m1(nq_height_m1),
    .nq_size(nq_size),
    .nq_mi_row(nq_mi_row),
    .nq_mi_col_tile(nq_mi_col_tile),
    .nq_mi_col(nq_mi_col),
    .nq_above(nq_above),
    .nq_left(nq_left),
    .nq_nb(nq_nb)
  );

  // Sequencer
  obmc_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .reset(reset[RESET_SEQUENCER]),
    .test_enable(test_enable),
    .cmd_in_valid(cmd_in_valid),
    .cmd_in_ready(cmd_in_ready),
    .cmd_in_data({cmd_fields[25:21], 38'd0, cmd_fields[20:0]}),
    .nq_valid(nq_valid),
    .nq_pop(nq_pop),
    .nq_frame(nq_frame),
    .nq_width_m1(nq_width_m1),
    .nq_height_m1(nq_height_m1),
    .nq_size(nq_size),
    .nq_mi_row(nq_mi_row),
    .nq_mi_col_tile(nq_mi_col_tile),
    .nq_mi_col(nq_mi_col),
    .nq_above(nq_above),
    .nq_left(nq_left),
    .nq_nb(nq_nb),
    .copy_req(copy_req),
    .copy_done(copy_done),
    .cfg_width_m1(cfg_width_m1),
    .cfg_height_m1(cfg_height_m1),
    .lk_valid(lk_valid),
    .lk_key(lk_key),
    .lk_set(lk_set),
    .lk_hit(lk_hit),
    .lk_way(lk_way),
    .lk_miss(lk_miss),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .al_valid(al_valid),
    .al_word(al_word),
    .al_pos(al_pos),
    .al_last(al_last),
    .inv_req(inv_req),
    .inv_done(inv_done),
    .st_valid(st_valid),
    .st_fetch(st_fetch),
    .st_emit(st_emit),
    .st_hfilter(st_hfilter),
    .st_hphase(st_hphase),
    .st_vfilter(st_vfilter),
    .st_vphase(st_vphase),
    .bl_valid(bl_valid),
    .bl_plane(bl_plane),
    .bl_row(bl_row),
    .bl_word(bl_word),
    .bl_first(bl_first),
    .bl_count(bl_count),
    .bl_left(bl_left),
    .bl_len_log2(bl_len_log2),
    .bl_dist(bl_dist),
    .wu_valid(wu_valid),
    .wu_uw(wu_uw),
    .wu_uh(wu_uh),
    // The writer needs no block boundaries
    /* verilator lint_off PINCONNECTEMPTY */
    .wu_last(),
    /* verilator lint_on PINCONNECTEMPTY */
    .wu_pop(wu_pop),
    .ru_valid(ru_valid),
    .ru_uw(ru_uw),
    .ru_uh(ru_uh),
    .ru_last(ru_last),
    .ru_pop(ru_pop),
    .row_held(row_held),
    .fin_valid(fin_valid),
    .fin_index(fin_index),
    .mismatch_count(mismatch_count),
    .mismatch(mismatch)
  );

  // Reference cache and AXI read master
  obmc_refcache #(
    .LANES(LANES)
  ) u_refcache (
    .clk(clk),
    .reset(reset[RESET_CACHE]),
    .tag_reset(reset[RESET_TAGS +: 8]),
    .port_reset(reset[RESET_AXI]),
    .test_enable(test_enable),
    .lk_valid(lk_valid),
    .lk_key(lk_key),
    .lk_set(lk_set),
    .lk_hit(lk_hit),
    .lk_way(lk_way),
    .lk_miss(lk_miss),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .al_valid(al_valid),
    .al_word(al_word),
    .al_pos(al_pos),
    .al_last(al_last),
    .tap_valid(tap_valid),
    .tap_data(tap_data),
    .inv_req(inv_req),
    .inv_done(inv_done),
    .fills_idle(fills_idle),
    .halt(halt),
    .cfg_base(cfg_base),
    .cfg_stride(cfg_stride),
    .cfg_axi_attr(cfg_axi_attr),
    .miss_count(miss_count),
    .axi_error_count(axi_error_count),
    .stray_count(stray_count),
    .axi_error(axi_error),
    .stray(stray),
    .axi_arvalid(axi_arvalid_unit),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arlock(axi_arlock),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_arqos(axi_arqos),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready_unit),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp)
  );

  // Interpolator
  always_comb begin
    for (int k = 0; k < SW; k++) begin
      interp_hphase[k] = st_hphase[k];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int t = 0; t < 8; t++) begin
        interp_taps[lane][t] = tap_data[lane][t];
      end
    end
  end

  obmc_interp #(
    .LANES(LANES)
  ) u_interp (
    .clk(clk),
    .reset(reset[RESET_INTERP]),
    .test_enable(test_enable),
    .tap_valid(tap_valid),
    .tap_data(interp_taps),
    .st_valid(st_valid),
    .st_fetch(st_fetch),
    .st_emit(st_emit),
    .st_hfilter(st_hfilter),
    .st_hphase(interp_hphase),
    .st_vfilter(st_vfilter),
    .st_vphase(st_vphase),
    .ob_valid(ob_valid),
    .ob_data(ob_data)
  );

  // Blender
  obmc_blender #(
    .LANES(LANES)
  ) u_blender (
    .clk(clk),
    .reset(reset[RESET_BLENDER]),
    .test_enable(test_enable),
    .ob_valid(ob_valid),
    .ob_data(ob_data),
    .bl_valid(bl_valid),
    .bl_plane(bl_plane),
    .bl_row(bl_row),
    .bl_word(bl_word),
    .bl_first(bl_first),
    .bl_count(bl_count),
    .bl_left(bl_left),
    .bl_len_log2(bl_len_log2),
    .bl_dist(bl_dist),
    .hr_valid(hr_valid),
    .hr_plane(hr_plane),
    .hr_row(hr_row),
    .hr_word(hr_word),
    .hr_data(hr_data),
    .hw_valid(hw_valid),
    .hw_plane(hw_plane),
    .hw_row(hw_row),
    .hw_word(hw_word),
    .hw_data(hw_data)
  );

  // Prediction buffer and output
  obmc_predbuf u_predbuf (
    .clk(clk),
    .reset(reset[RESET_BUFFER]),
    .port_reset(reset[RESET_OUT]),
    .test_enable(test_enable),
    .pred_in_valid(pred_in_valid),
    .pred_in_ready(pred_in_ready),
    .pred_in_data(pred_in_samples),
    .wu_valid(wu_valid),
    .wu_uw(wu_uw),
    .wu_uh(wu_uh),
    .wu_pop(wu_pop),
    .ru_valid(ru_valid),
    .ru_uw(ru_uw),
    .ru_uh(ru_uh),
    .ru_last(ru_last),
    .ru_pop(ru_pop),
    .out_valid(out_valid_unit),
    .out_ready(out_ready),
    .out_data(out_data),
    .hr_valid(hr_valid),
    .hr_plane(hr_plane),
    .hr_row(hr_row),
    .hr_word(hr_word),
    .hr_data(hr_data),
    .hw_valid(hw_valid),
    .hw_plane(hw_plane),
    .hw_row(hw_row),
    .hw_word(hw_word),
    .hw_data(hw_data),
    .fin_valid(fin_valid),
    .fin_index(fin_index),
    .row_held(row_held),
    .block_count(block_count)
  );

endmodule
