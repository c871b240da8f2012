// Unit testbench of obmc_regs: AHB-Lite access, the configuration copy, the status
// loop, halt, and each reset alone in every cycle of a crossing
`timescale 1ps / 1ps

module regs_tb;

  localparam int CLOCK_HALF = 444;
  localparam int HCLOCK_HALF = 1250;
  localparam int COPY_LIMIT = 400;
  localparam int STATUS_LAG = 80;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic reset = 1'b1;
  logic hresetn = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  logic copy_req = 1'b0;
  logic copy_done;
  logic [33:0] cfg_base [7][3];
  logic [9:0] cfg_stride [7][2];
  logic [13:0] cfg_width_m1 [7];
  logic [13:0] cfg_height_m1 [7];
  logic [10:0] cfg_axi_attr;

  logic [31:0] tick = '0;
  logic halt;
  logic fills_idle = 1'b1;

  always #(CLOCK_HALF) clk = ~clk;

  initial begin
    #317;
    forever #(HCLOCK_HALF) hclk = ~hclk;
  end

  obmc_regs dut (
    .clk(clk),
    .reset(reset),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_enable(1'b0),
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
    .miss_count(tick),
    .axi_error_count(tick * 3 + 1),
    .stray_count(tick ^ 32'h5555_5555),
    .mismatch_count(tick * 7),
    .block_count(tick + 1000),
    .axi_error(tick[4]),
    .stray(tick[5]),
    .mismatch(tick[6]),
    .halt(halt),
    .fills_idle(fills_idle)
  );

  int passed = 0;
  int failed = 0;
  int copies = 0;
  int rewritten = 0;
  int kept = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Core counters: cleared by the core reset, like the real ones
  always @(negedge clk) begin
    tick <= reset ? 32'd0 : tick + 1;
  end

  always @(posedge clk) begin
    if (copy_done) copies <= copies + 1;
  end

  // Every status copy on hclk must come from one clk edge
  always @(posedge hclk) begin
    logic [31:0] t;
    t = dut.count_miss;
    if (hresetn && dut.status_copy != '0) begin
      if (dut.count_axi_error != t * 3 + 1 || dut.count_stray != (t ^ 32'h5555_5555) || dut.count_mismatch != t * 7 ||
          dut.count_block != t + 1000 || dut.sticky_axi_error != t[4] || dut.sticky_stray != t[5] || dut.sticky_mismatch != t[6]) begin
        failed++;
        if (failed < 20) $display("FAIL at %0t: status copy mixes clk edges", $time);
      end
    end
  end

  // The data of each crossing must be stable for an hclk period before the edge
  // that captures it. A slave reset that starts while CFG_READY is 1, STATUS.halted
  // reads 0 and the core is out of reset is outside the rules, so a capture
  // within 20 ns of one is let through as long as the core discards it.
  longint unsigned last_snapshot_change = 0;
  longint unsigned last_stage_change = 0;
  longint unsigned last_forbidden_reset = 0;
  logic slave_reset_allowed = 1'b1;
  logic hresetn_before = 1'b0;
  bit kept_unstable = 1'b0;
  logic [162:0] snapshot_before = '0;
  logic [63:0] stage_before = '0;

  function automatic logic [63:0] stage_hash();
    logic [63:0] hash = 64'(dut.stage_attr);
    for (int r = 0; r < 7; r++) begin
      for (int p = 0; p < 3; p++) begin
        hash = hash * 64'd1000003 + 64'(dut.stage_base_low[r][p]);
        hash = hash * 64'd1000003 + 64'(dut.stage_base_high[r][p]);
      end
      hash = hash * 64'd1000003 + 64'(dut.stage_stride[r]);
      hash = hash * 64'd1000003 + 64'(dut.stage_size[r]);
    end
    return hash;
  endfunction

  always @(posedge clk) begin
    if (copy_done && kept_unstable) begin
      failed++;
      if (failed < 20) $display("FAIL at %0t: copy_done for a capture taken while the set changed", $time);
    end
    if (dut.cfg_capture) begin
      kept_unstable = 1'b0;
      if ($time - last_stage_change < 2 * HCLOCK_HALF) begin
        if ($time - last_forbidden_reset < 20000) begin
          kept_unstable = 1'b1;
        end else begin
          failed++;
          if (failed < 20) $display("FAIL at %0t: configuration captured %0d ps after it changed", $time, $time - last_stage_change);
        end
      end
    end
    #1;
    if (dut.snapshot != snapshot_before) last_snapshot_change = $time - 1;
    snapshot_before = dut.snapshot;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (hresetn_before) slave_reset_allowed = !dut.cfg_ready || dut.status_halted || reset;
      if (!slave_reset_allowed) last_forbidden_reset = $time;
    end
    hresetn_before = hresetn;
    if (dut.stat_capture && hresetn) begin
      if ($time - last_snapshot_change < 2 * HCLOCK_HALF) begin
        failed++;
        if (failed < 20) $display("FAIL at %0t: status captured %0d ps after the snapshot changed", $time, $time - last_snapshot_change);
      end
    end
    #1;
    if (stage_hash() != stage_before) last_stage_change = $time - 1;
    stage_before = stage_hash();
  end

  //--------------------------------------------------------------------------
  // Stimulus changes a little after each edge
  //--------------------------------------------------------------------------

  task automatic hclk_step();
    @(posedge hclk);
    #200;
  endtask

  task automatic clk_step();
    @(posedge clk);
    #100;
  endtask

  //--------------------------------------------------------------------------
  // AHB-Lite master
  //--------------------------------------------------------------------------

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    hclk_step();
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_haddr <= address;
    ahb_hsize <= size;
    hclk_step();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    hclk_step();
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= address;
    ahb_hsize <= 3'd2;
    hclk_step();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    #1;
    data = ahb_hrdata;
  endtask

  // Write and then read the same register in the next address phase
  task automatic ahb_write_read(logic [11:0] address, logic [31:0] data, output logic [31:0] read_back);
    hclk_step();
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_haddr <= address;
    hclk_step();
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
    hclk_step();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    #1;
    read_back = ahb_hrdata;
  endtask

  //--------------------------------------------------------------------------
  // Register model
  //--------------------------------------------------------------------------

  logic [31:0] shadow [1024];
  logic [31:0] mask [1024];

  function automatic void model_reset();
    for (int i = 0; i < 1024; i++) begin
      shadow[i] = '0;
      mask[i] = '0;
    end
    mask[9] = 32'h0000_0F7F;
    shadow[9] = 32'h0000_0002;
    for (int r = 0; r < 7; r++) begin
      for (int k = 0; k < 6; k++) mask[64 + 8 * r + k] = k[0] ? 32'h0000_00FF : 32'hFFFF_FFC0;
      mask[64 + 8 * r + 6] = 32'hFFC0_FFC0;
      mask[64 + 8 * r + 7] = 32'h3FFF_3FFF;
    end
  endfunction

  task automatic write_set();
    for (int i = 0; i < 1024; i++) begin
      if (mask[i] != 0) begin
        logic [31:0] value = $urandom;
        ahb_write(12'(4 * i), value);
        shadow[i] = value & mask[i];
      end
    end
  endtask

  task automatic check_set(string what);
    for (int i = 0; i < 1024; i++) begin
      if (mask[i] != 0) begin
        logic [31:0] value;
        ahb_read(12'(4 * i), value);
        check(value == shadow[i], $sformatf("%s: register 0x%03x reads %08x, expected %08x", what, 4 * i, value, shadow[i]));
      end
    end
  endtask

  function automatic bit core_matches();
    bit ok = 1'b1;
    for (int r = 0; r < 7; r++) begin
      for (int p = 0; p < 3; p++) begin
        logic [33:0] base = {shadow[64 + 8 * r + 2 * p + 1][7:0], shadow[64 + 8 * r + 2 * p][31:6]};
        if (cfg_base[r][p] != base) ok = 1'b0;
      end
      if (cfg_stride[r][0] != shadow[64 + 8 * r + 6][15:6]) ok = 1'b0;
      if (cfg_stride[r][1] != shadow[64 + 8 * r + 6][31:22]) ok = 1'b0;
      if (cfg_width_m1[r] != shadow[64 + 8 * r + 7][13:0]) ok = 1'b0;
      if (cfg_height_m1[r] != shadow[64 + 8 * r + 7][29:16]) ok = 1'b0;
    end
    if (cfg_axi_attr != {shadow[9][11:8], shadow[9][6:4], shadow[9][3:0]}) ok = 1'b0;
    return ok;
  endfunction

  // The sequencer holds copy_req until copy_done and drops it in a core reset
  task automatic pulse_copy();
    clk_step();
    copy_req <= 1'b1;
  endtask

  always @(posedge clk) begin
    if (copy_done || reset) copy_req <= 1'b0;
  end

  // One copy from request to done, then CFG_READY must read 0
  task automatic copy_and_check(string what);
    int start = copies;
    int waited = 0;
    logic [31:0] value;
    pulse_copy();
    while (copies == start && waited < COPY_LIMIT) begin
      clk_step();
      waited++;
    end
    check(copies == start + 1, $sformatf("%s: copy_done within %0d cycles", what, COPY_LIMIT));
    check(core_matches(), $sformatf("%s: core copy equals the set", what));
    repeat (8) hclk_step();
    ahb_read(12'h008, value);
    check(value == 32'd0, $sformatf("%s: CFG_READY cleared by the copy", what));
  endtask

  task automatic core_reset(int cycles);
    clk_step();
    reset <= 1'b1;
    repeat (cycles) clk_step();
    reset <= 1'b0;
  endtask

  task automatic slave_reset(int cycles);
    hclk_step();
    hresetn <= 1'b0;
    repeat (cycles) hclk_step();
    hresetn <= 1'b1;
  endtask

  // After a reset, software looks at CFG_READY and writes a new set if it is 0
  task automatic next_copy_works(string what);
    logic [31:0] value;
    repeat (20) hclk_step();
    ahb_read(12'h008, value);
    if (value[0] == 1'b0) begin
      write_set();
      ahb_write(12'h008, 32'd1);
      rewritten++;
    end else begin
      kept++;
    end
    copy_and_check(what);
  endtask

  task automatic status_tracks(string what);
    logic [31:0] value;
    logic [31:0] now;
    repeat (STATUS_LAG / 2) hclk_step();
    ahb_read(12'h010, value);
    now = tick;
    check(now - value < STATUS_LAG * 3, $sformatf("%s: MISS_COUNT %0d lags the core count %0d", what, value, now));
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    logic [31:0] old;

    model_reset();
    repeat (6) clk_step();
    reset <= 1'b0;
    hclk_step();
    hresetn <= 1'b1;

    // A write in the first cycle after hresetn is sampled high
    ahb_write(12'h004, 32'd1);
    ahb_read(12'h004, value);
    check(value == 32'd1, "write in the first cycle after the slave reset");
    ahb_write(12'h004, 32'd0);

    // Reset values, ID, unmapped addresses
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "HREADYOUT high and HRESP OKAY");
    ahb_read(12'h000, value);
    check(value == 32'h4F42_4D43, "ID");
    check_set("reset values");
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address [4] = '{12'h028, 12'h1E0, 12'h200, 12'hFFC};
      ahb_read(address[i], value);
      check(value == 32'd0, $sformatf("unmapped 0x%03x reads 0", address[i]));
      ahb_write(address[i], 32'hFFFF_FFFF);
    end

    // Byte and halfword writes, idle transfers, HREADY low and HSEL low are ignored
    ahb_write(12'h100, 32'hFFFF_FFFF, 3'd0);
    ahb_write(12'h100, 32'hFFFF_FFFF, 3'd1);
    hclk_step();
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b1;
    ahb_haddr <= 12'h104;
    hclk_step();
    ahb_hwdata <= 32'hFF;
    ahb_hready <= 1'b0;
    ahb_htrans <= 2'b10;
    ahb_haddr <= 12'h108;
    hclk_step();
    ahb_hready <= 1'b1;
    ahb_hsel <= 1'b0;
    ahb_haddr <= 12'h10C;
    hclk_step();
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    check_set("ignored writes");

    // Read-only registers ignore writes
    ahb_write(12'h000, 32'd0);
    ahb_write(12'h010, 32'd5);
    ahb_read(12'h000, value);
    check(value == 32'h4F42_4D43, "ID is read-only");

    // Write and read back the set
    write_set();
    check_set("written set");
    ahb_write_read(12'h118, 32'h1234_5678, value);
    shadow[64 + 6] = 32'h1234_5678 & mask[64 + 6];
    check(value == shadow[64 + 6], "read right behind a write returns the new value");
    ahb_write_read(12'h004, 32'd1, value);
    check(value == 32'd1, "CTRL read right behind its write");
    ahb_write(12'h004, 32'd0);

    // CFG_READY freezes the set, and the copy clears it
    ahb_write(12'h008, 32'd0);
    ahb_read(12'h008, value);
    check(value == 32'd0, "writing 0 to CFG_READY does nothing");
    ahb_write(12'h008, 32'd1);
    ahb_read(12'h008, value);
    check(value == 32'd1, "CFG_READY set");
    ahb_write(12'h100, 32'hFFFF_FFFF);
    ahb_write(12'h024, 32'hFFFF_FFFF);
    ahb_write_read(12'h11C, 32'hFFFF_FFFF, value);
    check(value == shadow[64 + 7], "forwarding respects CFG_READY");
    check_set("set frozen by CFG_READY");
    copy_and_check("first copy");

    // A copy requested before CFG_READY waits for it
    write_set();
    pulse_copy();
    repeat (60) clk_step();
    check(copies == 1, "copy waits for CFG_READY");
    ahb_write(12'h008, 32'd1);
    repeat (60) clk_step();
    check(copies == 2 && core_matches(), "copy completes once CFG_READY is set");

    // A request right behind a copy_done waits for the handshake to return to zero
    write_set();
    ahb_write(12'h008, 32'd1);
    pulse_copy();
    while (copies == 2) clk_step();
    copy_req <= 1'b1;
    repeat (10) hclk_step();
    check(copies == 3, "no second copy from a request held into copy_done");
    write_set();
    ahb_write(12'h008, 32'd1);
    repeat (100) clk_step();
    check(copies == 4 && core_matches(), "copy requested right after copy_done");

    // Status follows the core, and halt crosses both ways
    status_tracks("status loop");
    ahb_read(12'h00C, value);
    check(value[0] == 1'b0, "not halted");
    ahb_write(12'h004, 32'd1);
    repeat (10) clk_step();
    check(halt == 1'b1, "halt reaches the core");
    repeat (12) hclk_step();
    ahb_read(12'h00C, value);
    check(value[0] == 1'b1, "STATUS.halted set");
    clk_step();
    fills_idle <= 1'b0;
    repeat (12) hclk_step();
    ahb_read(12'h00C, value);
    check(value[0] == 1'b0, "STATUS.halted waits for the fills");
    clk_step();
    fills_idle <= 1'b1;
    ahb_write(12'h004, 32'd0);
    repeat (12) hclk_step();
    ahb_read(12'h00C, value);
    check(value[0] == 1'b0 && halt == 1'b0, "halt cleared");

    // AHB access during a core reset
    clk_step();
    reset <= 1'b1;
    write_set();
    check_set("access during a core reset");
    ahb_read(12'h010, old);
    repeat (30) hclk_step();
    ahb_read(12'h010, value);
    check(value == old, "status holds the last copy during a core reset");
    reset <= 1'b0;
    ahb_write(12'h008, 32'd1);
    copy_and_check("copy after a core reset");

    // Core reset in each clk cycle of a copy
    for (int offset = 0; offset < 40; offset++) begin
      write_set();
      ahb_write(12'h008, 32'd1);
      repeat (offset % 7) hclk_step();
      fork
        pulse_copy();
        begin
          repeat (offset) clk_step();
          core_reset(4 + offset % 3);
        end
      join
      next_copy_works($sformatf("core reset %0d cycles into a copy", offset));
      status_tracks($sformatf("status after core reset %0d", offset));
    end

    // Core reset in each clk cycle of a status handshake
    for (int offset = 0; offset < 40; offset++) begin
      @(posedge dut.stat_req_clk);
      repeat (offset) clk_step();
      core_reset(4);
      status_tracks($sformatf("core reset %0d cycles into a status handshake", offset));
    end

    // Slave reset in each hclk cycle of a copy
    for (int offset = 0; offset < 16; offset++) begin
      int copies_before;
      write_set();
      ahb_write(12'h008, 32'd1);
      copies_before = copies;
      fork
        pulse_copy();
        begin
          repeat (offset) hclk_step();
          slave_reset(2);
        end
      join
      model_reset();
      check_set($sformatf("reset values after slave reset %0d", offset));
      ahb_read(12'h008, value);
      check(value == 32'd0, "slave reset clears CFG_READY");
      write_set();
      ahb_write(12'h008, 32'd1);
      repeat (COPY_LIMIT) clk_step();
      if (copies == copies_before) begin
        check(1'b0, $sformatf("copy pending across slave reset %0d never completed", offset));
      end else if (!core_matches()) begin
        copy_and_check($sformatf("slave reset %0d cycles into a copy", offset));
      end else begin
        check(1'b1, "copy pending across a slave reset completes");
      end
      status_tracks($sformatf("status after slave reset %0d", offset));
    end

    // Slave reset in each hclk cycle of a status handshake
    for (int offset = 0; offset < 16; offset++) begin
      @(posedge dut.stat_req);
      repeat (offset) hclk_step();
      slave_reset(2);
      status_tracks($sformatf("slave reset %0d hclk cycles into a status handshake", offset));
    end
    model_reset();

    // No transfer is taken while hresetn is low
    hclk_step();
    hresetn <= 1'b0;
    ahb_write(12'h004, 32'd1);
    ahb_write(12'h100, 32'hFFFF_FFC0);
    ahb_write(12'h008, 32'd1);
    hclk_step();
    hresetn <= 1'b1;
    ahb_read(12'h004, value);
    check(value == 32'd0, "CTRL write during the slave reset is not taken");
    ahb_read(12'h100, value);
    check(value == 32'd0, "set write during the slave reset is not taken");
    ahb_read(12'h008, value);
    check(value == 32'd0, "CFG_READY write during the slave reset is not taken");

    // Both resets, overlapping, then the next copy
    for (int trial = 0; trial < 8; trial++) begin
      write_set();
      ahb_write(12'h008, 32'd1);
      fork
        pulse_copy();
        begin
          repeat ($urandom_range(30)) clk_step();
          core_reset(4);
        end
        begin
          repeat ($urandom_range(12)) hclk_step();
          slave_reset(2);
        end
      join
      model_reset();
      next_copy_works($sformatf("both resets, trial %0d", trial));
      status_tracks($sformatf("status after both resets, trial %0d", trial));
    end

    $display("%0d copies, %0d resets left CFG_READY set, %0d cleared it", copies, kept, rewritten);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "register slave test failed");
    end
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $fatal(1, "register slave test timed out");
  end

endmodule
