// Unit testbench of obmc_regs: a slave reset against the configuration copy, frame by frame
`timescale 1ps / 1ps

module regs_reset_tb;

  localparam int CLOCK_HALF = 444;
  localparam int HCLOCK_HALF = 1250;
  localparam int HCLOCK_START = 317;
  localparam int CLOCK_PERIOD = 2 * CLOCK_HALF;
  localparam int HCLOCK_PERIOD = 2 * HCLOCK_HALF;

  // Minimum length of hresetn (interface, Resets)
  localparam int RESET_CYCLES = 2;

  localparam int PHASES = 4;
  localparam int CLOCK_PHASES = 16;
  localparam int SWEEP_CYCLES = 24;
  localparam int HALT_SWEEP_CYCLES = 8;
  localparam int HALTED_WAIT = 8;
  localparam int TAIL_CYCLES = 8;
  localparam int POLL_LIMIT = 600;
  localparam int COPY_LIMIT = 4000;
  localparam int FRAME_GAP = 40;
  localparam int LATER_FRAMES = 2;
  localparam int SET_WORDS = 57;

  // The sequencer raises copy_req 5 clk edges after the frame-start record is
  // taken (measured in the top-level bench), so case A, given from the record,
  // is placed that much earlier here.
  localparam int RECORD_TO_REQUEST = 5;
  localparam int MAX_SETS = 8192;
  localparam int PRINT_LIMIT = 60;

  // Resets sampled at most MARGIN_LEAD ps before a capture
  localparam int MARGIN_TRIALS = 64;
  localparam int MARGIN_LEAD = 48;
  localparam int MARGIN_ATTEMPTS = 5000;
  localparam int REQUEST_BUCKETS = 64;

  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_CFG_READY = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;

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

  logic halt;
  logic fills_idle = 1'b1;

  always #(CLOCK_HALF) clk = ~clk;

  initial begin
    #(HCLOCK_START);
    forever begin
      hclk = ~hclk;
      #(HCLOCK_HALF);
    end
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
    .miss_count(32'd0),
    .axi_error_count(32'd0),
    .stray_count(32'd0),
    .mismatch_count(32'd0),
    .block_count(32'd0),
    .axi_error(1'b0),
    .stray(1'b0),
    .mismatch(1'b0),
    .halt(halt),
    .fills_idle(fills_idle)
  );

  //--------------------------------------------------------------------------
  // Checks and their tally
  //--------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;
  int printed = 0;
  string trial_name = "bring-up";
  int trial_failures = 0;
  string trial_first_failure;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (trial_failures == 0) trial_first_failure = what;
      trial_failures++;
      if (printed < PRINT_LIMIT) begin
        $display("FAIL at %0t: %s: %s", $time, trial_name, what);
        printed++;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Configuration sets
  //--------------------------------------------------------------------------

  // Set 0 holds the reset values and is never offered. Frame k is meant to use set k.
  logic [31:0] set_word [MAX_SETS][SET_WORDS];
  bit set_made [MAX_SETS];
  bit offered [MAX_SETS];
  int word_index [SET_WORDS];
  logic [31:0] word_mask [SET_WORDS];

  function automatic void map_words();
    word_index[0] = 9;
    word_mask[0] = 32'h0000_0F7F;
    for (int r = 0; r < 7; r++) begin
      for (int k = 0; k < 8; k++) begin
        word_index[1 + 8 * r + k] = 64 + 8 * r + k;
        word_mask[1 + 8 * r + k] = (k == 6) ? 32'hFFC0_FFC0 : (k == 7) ? 32'h3FFF_3FFF : k[0] ? 32'h0000_00FF : 32'hFFFF_FFC0;
      end
    end
    for (int w = 0; w < SET_WORDS; w++) set_word[0][w] = '0;
    set_word[0][0] = 32'h0000_0002;
    set_made[0] = 1'b1;
  endfunction

  function automatic void make_set(int id);
    if (id >= MAX_SETS) $fatal(1, "more than %0d frames", MAX_SETS - 1);
    if (!set_made[id]) begin
      for (int w = 0; w < SET_WORDS; w++) set_word[id][w] = $urandom & word_mask[w];
      set_made[id] = 1'b1;
    end
  endfunction

  function automatic bit outputs_equal(int id);
    logic [31:0] word [SET_WORDS];
    for (int w = 0; w < SET_WORDS; w++) word[w] = set_word[id][w];
    if (cfg_axi_attr != {word[0][11:8], word[0][6:4], word[0][3:0]}) return 1'b0;
    for (int r = 0; r < 7; r++) begin
      for (int p = 0; p < 3; p++) begin
        if (cfg_base[r][p] != {word[1 + 8 * r + 2 * p + 1][7:0], word[1 + 8 * r + 2 * p][31:6]}) return 1'b0;
      end
      if (cfg_stride[r][0] != word[1 + 8 * r + 6][15:6]) return 1'b0;
      if (cfg_stride[r][1] != word[1 + 8 * r + 6][31:22]) return 1'b0;
      if (cfg_width_m1[r] != word[1 + 8 * r + 7][13:0]) return 1'b0;
      if (cfg_height_m1[r] != word[1 + 8 * r + 7][29:16]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Newest first, so that a set offered twice is named by its own frame
  int newest_set = 0;

  function automatic int outputs_set();
    if (outputs_equal(0)) return 0;
    for (int id = newest_set; id > 0; id--) begin
      if (offered[id] && outputs_equal(id)) return id;
    end
    return -1;
  endfunction

  function automatic string set_name(int id);
    if (id == 0) return "the reset values";
    if (id < 0) return "a set that software never offered";
    return $sformatf("set %0d", id);
  endfunction

  //--------------------------------------------------------------------------
  // Capture monitors
  //--------------------------------------------------------------------------

  // The staging registers must be stable from one hclk period before each
  // capture edge until one clk period after it. The crossing has no hold check,
  // and the capture flops see their clock edge late by the clk tree's insertion
  // delay, so a change just after the edge can still reach them.
  longint last_stage_change = 0;
  longint last_capture = -1_000_000;
  logic [63:0] stage_before = '0;
  int captures = 0;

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

  // After a slave reset that the interface does not allow, the core may discard
  // a capture, so only the one it keeps (the last before copy_done) is judged.
  bit reset_allowed = 1'b1;
  string capture_fault = "";
  int reset_captures = 0;
  int stale_frames = 0;
  int open_copies = 0;

  always @(posedge clk) begin
    if (dut.cfg_capture) begin
      captures++;
      last_capture = $time;
      capture_fault = "";
      if ($time - last_stage_change < HCLOCK_PERIOD) begin
        capture_fault = $sformatf("capture %0d ps after the staging registers changed", $time - last_stage_change);
      end
      #1;
      if (reset_allowed && outputs_set() == 0) reset_captures++;
      if (capture_fault == "" && outputs_set() <= 0) capture_fault = $sformatf("a capture took %s", set_name(outputs_set()));
      if (reset_allowed) check(capture_fault == "", capture_fault);
    end
  end

  always @(posedge hclk) begin
    #1;
    if (stage_hash() != stage_before) begin
      last_stage_change = $time - 1;
      if (last_stage_change - last_capture < CLOCK_PERIOD) begin
        if (capture_fault == "") capture_fault = $sformatf("staging registers changed %0d ps after a capture", last_stage_change - last_capture);
        if (reset_allowed) check(1'b0, capture_fault);
      end
    end
    stage_before = stage_hash();
  end

  //--------------------------------------------------------------------------
  // Core model: one copy request per frame-start, held until copy_done
  //--------------------------------------------------------------------------

  int frame_count = 0;
  int copy_frame = 0;
  bit frame_done [MAX_SETS];

  // Interface, Configuration set: no copy runs while STATUS.halted reads 1, so
  // CFG_READY read then as 1 means that no copy has taken the offer
  bit offer_taken = 1'b0;
  bit seen_halted = 1'b0;

  // The slave reset clears CTRL.halt
  always @(posedge hclk) begin
    if (!hresetn) seen_halted = 1'b0;
  end

  always @(posedge clk) begin
    if (copy_done && copy_req) begin
      if (reset_allowed && outputs_set() > 0 && outputs_set() < copy_frame) stale_frames++;
      if (reset_allowed) begin
        check(outputs_set() == copy_frame, $sformatf("frame %0d was copied with %s", copy_frame, set_name(outputs_set())));
      end else begin
        check(capture_fault == "", $sformatf("frame %0d kept a capture with a fault: %s", copy_frame, capture_fault));
        check(outputs_set() > 0, $sformatf("frame %0d was copied with %s", copy_frame, set_name(outputs_set())));
      end
      frame_done[copy_frame] = 1'b1;
      offer_taken = 1'b1;
      check(!seen_halted, $sformatf("frame %0d was copied after STATUS.halted read 1", copy_frame));
    end
    if (copy_done || reset) copy_req <= 1'b0;
  end

  function automatic int hclk_lead(longint now);
    return HCLOCK_PERIOD - int'((now - HCLOCK_START) % HCLOCK_PERIOD);
  endfunction

  // The request is raised 100 ps after a clk edge chosen by phase. With an
  // edge number, phase is the sixteenth of the clk period in which that hclk edge
  // after the request falls. Without one, it is the quarter of the hclk period
  // that the request leads the next hclk edge by.
  function automatic int request_phase(longint now, int edge_number);
    int lead = hclk_lead(now + 100);
    if (edge_number == 0) return (lead - 1) / (HCLOCK_PERIOD / PHASES);
    return ((100 + lead + (edge_number - 1) * HCLOCK_PERIOD) % CLOCK_PERIOD) * CLOCK_PHASES / CLOCK_PERIOD;
  endfunction

  task automatic frame_start(int phase, int edge_number = 0);
    int edges = 0;
    do begin
      @(posedge clk);
      edges++;
      if (edges > 4 * HCLOCK_PERIOD) $fatal(1, "no clk edge has phase %0d for hclk edge %0d", phase, edge_number);
    end while (request_phase($time, edge_number) != phase);
    #100;
    raise_request();
  endtask

  // As frame_start, but the request falls in the given 64th of the hclk period
  task automatic frame_start_at(int bucket);
    int edges = 0;
    do begin
      @(posedge clk);
      edges++;
      if (edges > 4 * HCLOCK_PERIOD) $fatal(1, "no clk edge puts the request in bucket %0d", bucket);
    end while (int'(($time + 100 - HCLOCK_START) % HCLOCK_PERIOD) * REQUEST_BUCKETS / HCLOCK_PERIOD != bucket);
    #100;
    raise_request();
  endtask

  task automatic raise_request();
    frame_count++;
    copy_frame = frame_count;
    make_set(frame_count);
    if (frame_count > newest_set) newest_set = frame_count;
    copy_req <= 1'b1;
  endtask

  task automatic wait_frame(int frame, output bit done);
    int waited = 0;
    while (!frame_done[frame] && waited < COPY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    done = frame_done[frame];
    if (!done) open_copies++;
    check(done, $sformatf("copy of frame %0d still open after %0d clk cycles", frame, COPY_LIMIT));
  endtask

  //--------------------------------------------------------------------------
  // AHB-Lite master
  //--------------------------------------------------------------------------

  task automatic hclk_step();
    @(posedge hclk);
    #200;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    hclk_step();
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_haddr <= address;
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
    hclk_step();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    #1;
    data = ahb_hrdata;
  endtask

  //--------------------------------------------------------------------------
  // Software model
  //--------------------------------------------------------------------------

  // The set that software means for the next frame-start, whether it has
  // offered it, and CFG_READY as read before the last slave reset
  int software_set = 0;
  bit software_offered = 1'b0;
  bit ready_before_reset = 1'b0;

  task automatic write_words(int id, int first, int last);
    for (int w = first; w <= last; w++) ahb_write(12'(4 * word_index[w]), set_word[id][w]);
  endtask

  task automatic poll(logic [11:0] address, logic expected, string what, output bit seen);
    logic [31:0] value;
    int reads = 0;
    do begin
      ahb_read(address, value);
      reads++;
    end while (value[0] != expected && reads < POLL_LIMIT);
    seen = value[0] == expected;
    check(seen, $sformatf("%s after %0d reads", what, POLL_LIMIT));
  endtask

  // Interface, Configuration set: the next set is written only after CFG_READY reads 0
  task automatic offer(int id, output bit seen);
    poll(ADDRESS_CFG_READY, 1'b0, $sformatf("CFG_READY never read 0 before the offer of set %0d", id), seen);
    if (seen) begin
      make_set(id);
      if (id > newest_set) newest_set = id;
      software_set = id;
      software_offered = 1'b0;
      write_words(id, 0, SET_WORDS - 1);
      offered[id] = 1'b1;
      ahb_write(ADDRESS_CFG_READY, 32'd1);
      offer_taken = 1'b0;
      software_offered = 1'b1;
    end
  endtask

  task automatic read_ready();
    logic [31:0] value;
    ahb_read(ADDRESS_CFG_READY, value);
    ready_before_reset = value[0];
  endtask

  // STATUS and CFG_READY are read in turn, one transfer every cycle, so
  // CFG_READY is taken in the cycle after STATUS.halted first reads 1
  task automatic halt_core(output bit seen);
    logic [31:0] status;
    int reads = 0;
    ahb_write(ADDRESS_CTRL, 32'd1);
    hclk_step();
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= ADDRESS_STATUS;
    do begin
      hclk_step();
      ahb_haddr <= ADDRESS_CFG_READY;
      #1;
      status = ahb_hrdata;
      hclk_step();
      ahb_haddr <= ADDRESS_STATUS;
      #1;
      ready_before_reset = ahb_hrdata[0];
      reads++;
    end while (!status[0] && reads < POLL_LIMIT);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    seen = status[0];
    check(seen, $sformatf("STATUS.halted never read 1 after %0d reads", POLL_LIMIT));
    if (seen) begin
      seen_halted = 1'b1;
      check(!(ready_before_reset && offer_taken), "CFG_READY read 1 while halted, but a copy had taken the offer");
    end
  endtask

  // Interface, Resets: software resets the slave alone only while CFG_READY
  // reads 0 or STATUS.halted reads 1, and reads CFG_READY first. If it read 1,
  // the same set is offered again after the reset, and otherwise the set of the
  // next frame. The reset clears CTRL.halt itself.
  task automatic after_slave_reset();
    bit seen;
    if (ready_before_reset || !software_offered) begin
      offer(software_set, seen);
    end else begin
      offer(software_set + 1, seen);
    end
  endtask

  task automatic slave_reset_now();
    @(posedge hclk);
    #200;
    hresetn <= 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    #200;
    hresetn <= 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Slave reset timing and its coverage of clk phases
  //--------------------------------------------------------------------------

  bit phase_seen [string][CLOCK_PHASES];

  // hresetn is first sampled low at the given rising hclk edge from now, counting the next one as 1
  task automatic slave_reset_at_edge(int edge_number, string sweep);
    longint reset_edge;
    if (edge_number > 1) begin
      repeat (edge_number - 1) @(posedge hclk);
      #200;
    end else begin
      #1;
    end
    hresetn <= 1'b0;
    @(posedge hclk);
    reset_edge = $time;
    phase_seen[$sformatf("%s %0d", sweep, edge_number)][int'((reset_edge - CLOCK_HALF) % CLOCK_PERIOD) * CLOCK_PHASES / CLOCK_PERIOD] = 1'b1;
    repeat (RESET_CYCLES - 1) @(posedge hclk);
    #200;
    hresetn <= 1'b1;
  endtask

  // hresetn falls a given number of clk cycles after the frame-start
  task automatic slave_reset_after_clocks(int cycles);
    repeat (cycles) @(posedge clk);
    #100;
    hresetn <= 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    #200;
    hresetn <= 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Trials
  //--------------------------------------------------------------------------

  int trials = 0;
  int misses = 0;
  int recoveries = 0;
  int sweep_trials [string];
  int sweep_misses [string];

  task automatic begin_trial(string sweep, string name);
    trial_name = $sformatf("%s, %s", sweep, name);
    trial_failures = 0;
    if (!sweep_trials.exists(sweep)) begin
      sweep_trials[sweep] = 0;
      sweep_misses[sweep] = 0;
    end
  endtask

  // After the reset and the documented procedure, frame k and the frames
  // after it must each be copied with their own set
  task automatic later_frames(int frame);
    bit done;
    fork
      begin
        wait_frame(frame, done);
        for (int j = 1; j <= LATER_FRAMES && done; j++) begin
          repeat (FRAME_GAP) @(posedge clk);
          frame_start(j % PHASES);
          wait_frame(frame + j, done);
        end
      end
      begin
        bit seen = 1'b1;
        while (software_set < frame + LATER_FRAMES && seen) offer(software_set + 1, seen);
      end
    join
  endtask

  // A failed trial can leave a copy open or an offer pending. Both resets
  // together, which the interface allows at any time, start the next trial clean.
  task automatic recover();
    logic [31:0] value;
    int reads = 0;
    do begin
      ahb_read(ADDRESS_CFG_READY, value);
      reads++;
    end while (value[0] && reads < 20);
    if (copy_req || value[0]) begin
      recoveries++;
      @(posedge clk);
      #100;
      reset <= 1'b1;
      repeat (2) @(posedge clk);
      slave_reset_now();
      repeat (4) @(posedge clk);
      #100;
      reset <= 1'b0;
    end
  endtask

  task automatic end_trial(string sweep);
    trials++;
    sweep_trials[sweep]++;
    if (trial_failures != 0) begin
      misses++;
      sweep_misses[sweep]++;
      $display("MISS %s: %s", trial_name, trial_first_failure);
    end
    recover();
    trial_name = "between trials";
  endtask

  // Case A and the halted sweep: the set is offered, the core is halted, then the frame-start comes
  task automatic halted_trial(string sweep, int phase, int edge_number, int clocks);
    bit seen;
    int frame = frame_count + 1;
    begin_trial(sweep, clocks < 0 ? $sformatf("reset at hclk edge %0d, phase %0d", edge_number, phase)
                                   : $sformatf("reset %0d clk cycles after the frame-start record, phase %0d", clocks, phase));
    offer(frame, seen);
    if (seen) halt_core(seen);
    if (seen) begin
      frame_start(phase, clocks < 0 ? edge_number : 0);
      if (clocks < 0) begin
        slave_reset_at_edge(edge_number, sweep);
      end else begin
        slave_reset_after_clocks(clocks - RECORD_TO_REQUEST);
      end
      after_slave_reset();
      later_frames(frame);
    end
    end_trial(sweep);
  endtask

  // Software halts the core, reads CFG_READY once STATUS.halted reads 1, and
  // resets the slave at once or some cycles later, while the frame-start comes
  // around the halt and its copy may be running. A negative delay puts the
  // frame-start first. With fills_cycles, the core's fills are busy until that
  // many hclk cycles after the frame-start, which places STATUS.halted anywhere
  // in the copy.
  task automatic halt_during_copy_trial(string sweep, int phase, int delay, int wait_cycles, int fills_cycles = 0);
    bit seen;
    int frame = frame_count + 1;
    begin_trial(sweep, $sformatf("frame-start %0d hclk cycles after the halt write began, reset %0d cycles after the CFG_READY read, %0sphase %0d",
                                 delay, wait_cycles, fills_cycles > 0 ? $sformatf("fills busy for %0d cycles, ", fills_cycles) : "", phase));
    offer(frame, seen);
    if (seen && fills_cycles > 0) begin
      fills_idle <= 1'b0;
      fork
        begin
          wait (copy_req);
          repeat (fills_cycles) hclk_step();
          fills_idle <= 1'b1;
        end
      join_none
    end
    if (seen) begin
      fork
        begin
          if (delay < 0) begin
            wait (copy_req);
            repeat (-delay) hclk_step();
          end
          halt_core(seen);
          if (seen) begin
            if (wait_cycles > 0) begin
              logic [31:0] value;
              repeat (wait_cycles) hclk_step();
              ahb_read(ADDRESS_CFG_READY, value);
              check(value[0] == ready_before_reset, "CFG_READY changed while STATUS.halted read 1");
            end
            slave_reset_now();
          end
        end
        begin
          if (delay > 0) repeat (delay) hclk_step();
          frame_start(phase);
        end
      join
    end
    if (seen) begin
      after_slave_reset();
      later_frames(frame);
    end
    end_trial(sweep);
  endtask

  // The frame-start comes before software has offered the set, so CFG_READY is 0 throughout
  task automatic pending_trial(string sweep, int phase, int edge_number);
    int frame = frame_count + 1;
    begin_trial(sweep, $sformatf("reset at hclk edge %0d, phase %0d", edge_number, phase));
    make_set(frame);
    software_set = frame;
    software_offered = 1'b0;
    write_words(frame, 0, SET_WORDS / 2);
    read_ready();
    frame_start(phase, edge_number);
    slave_reset_at_edge(edge_number, sweep);
    after_slave_reset();
    later_frames(frame);
    end_trial(sweep);
  endtask

  // A reset that the interface does not allow: CFG_READY is 1 and the core runs.
  // Software cannot tell whether the copy took its offer and offers the same set
  // again, so a frame may take the set of the frame before, but never reset
  // values, a mixture or a discarded capture, and no copy may hang.
  task automatic forbidden_trial(string sweep, int phase, int edge_number);
    bit seen;
    int frame = frame_count + 1;
    begin_trial(sweep, $sformatf("reset at hclk edge %0d, phase %0d", edge_number, phase));
    offer(frame, seen);
    if (seen) begin
      reset_allowed = 1'b0;
      ready_before_reset = 1'b1;
      frame_start(phase, edge_number);
      slave_reset_at_edge(edge_number, sweep);
      after_slave_reset();
      later_frames(frame);
    end
    end_trial(sweep);
    reset_allowed = 1'b1;
  endtask

  // A reset that the interface does not allow, sampled at most MARGIN_LEAD ps
  // before a capture, which is known one clk period ahead when cfg_ack_clk
  // rises. A copy with no hclk edge that close runs without a reset. With a
  // crossing delay near its bound, the drop of cfg_ack then reaches
  // u_cfg_ack_sync around the first clk edge after the capture.
  int margin_resets = 0;
  int margin_lead_low = MARGIN_LEAD;
  int margin_lead_high = 0;
  int margin_late_drops = 0;

  task automatic margin_trial(string sweep, int bucket, output bit hit);
    bit seen;
    bit captured = 1'b0;
    int waited = 0;
    int frame = frame_count + 1;
    hit = 1'b0;
    begin_trial(sweep, $sformatf("request bucket %0d, no reset", bucket));
    offer(frame, seen);
    if (seen) begin
      frame_start_at(bucket);
      while (!captured && waited < COPY_LIMIT) begin
        @(posedge clk);
        #1;
        waited++;
        if (dut.cfg_capture) begin
          longint capture_edge = $time - 1 + CLOCK_PERIOD;
          longint reset_edge = $time + hclk_lead($time);
          captured = 1'b1;
          if (reset_edge <= capture_edge && capture_edge - reset_edge <= MARGIN_LEAD) begin
            int lead = int'(capture_edge - reset_edge);
            hit = 1'b1;
            margin_resets++;
            if (lead < margin_lead_low) margin_lead_low = lead;
            if (lead > margin_lead_high) margin_lead_high = lead;
            trial_name = $sformatf("%s, request bucket %0d, reset %0d ps before the capture", sweep, bucket, lead);
            reset_allowed = 1'b0;
            ready_before_reset = 1'b1;
            hresetn <= 1'b0;

            // First stage after the first and second clk edges after the capture
            fork
              begin
                #(2 * CLOCK_PERIOD);
                if (dut.u_cfg_ack_sync.first_stage) margin_late_drops++;
                #(CLOCK_PERIOD);
                check(!dut.u_cfg_ack_sync.first_stage, "u_cfg_ack_sync had not taken the drop two clk edges after the capture");
              end
            join_none
            repeat (RESET_CYCLES) @(posedge hclk);
            #200;
            hresetn <= 1'b1;
          end
        end
      end
      check(captured, $sformatf("no capture within %0d clk cycles of the request", COPY_LIMIT));
      if (hit) begin
        after_slave_reset();
        later_frames(frame);
      end else begin
        wait_frame(frame, seen);
      end
    end
    if (hit || trial_failures != 0) end_trial(sweep);
    reset_allowed = 1'b1;
  endtask

  // The copy finishes, software reads CFG_READY as 0, and resets the slave some cycles later
  task automatic finished_trial(string sweep, int phase, int delay);
    bit seen;
    int frame = frame_count + 1;
    begin_trial(sweep, $sformatf("reset %0d hclk cycles after CFG_READY read 0, phase %0d", delay, phase));
    offer(frame, seen);
    frame_start(phase);
    if (seen) poll(ADDRESS_CFG_READY, 1'b0, "CFG_READY never read 0 after the copy", seen);
    if (seen) begin
      ready_before_reset = 1'b0;
      repeat (delay) hclk_step();
      slave_reset_now();
      after_slave_reset();
      later_frames(frame);
    end
    end_trial(sweep);
  endtask

  // Case B: hresetn falls 40 hclk cycles after the frame-start
  task automatic late_reset_trial(string sweep, int phase, bit halted);
    bit seen = 1'b1;
    int frame = frame_count + 1;
    begin_trial(sweep, $sformatf("%s, phase %0d", halted ? "halted" : "not halted", phase));
    offer(frame, seen);
    if (seen && halted) halt_core(seen);
    if (seen) begin
      frame_start(phase);
      fork
        begin
          repeat (40) @(posedge hclk);
          #200;
          hresetn <= 1'b0;
          repeat (RESET_CYCLES) @(posedge hclk);
          #200;
          hresetn <= 1'b1;
        end
        begin
          logic [31:0] value;
          repeat (30) hclk_step();
          ahb_read(ADDRESS_CFG_READY, value);
          if (halted) begin
            check(value[0] == ready_before_reset, "CFG_READY changed while STATUS.halted read 1");
          end else begin
            ready_before_reset = value[0];
            check(!ready_before_reset && frame_done[frame], "copy done and CFG_READY 0 before the reset");
          end
        end
      join
      after_slave_reset();
      later_frames(frame);
    end
    end_trial(sweep);
  endtask

  //--------------------------------------------------------------------------
  // Sequence
  //--------------------------------------------------------------------------

  initial begin
    bit done;

    map_words();
    begin_trial("bring-up", "first frame");
    repeat (6) @(posedge clk);
    #100;
    reset <= 1'b0;
    slave_reset_now();

    // A first frame without resets
    offer(1, done);
    frame_start(0);
    wait_frame(1, done);
    check(done, "first frame copied");
    end_trial("bring-up");

    for (int edge_number = 1; edge_number <= SWEEP_CYCLES; edge_number++) begin
      for (int phase = 0; phase < CLOCK_PHASES; phase++) halted_trial("halted before the frame-start", phase, edge_number, -1);
    end

    for (int delay = -HALT_SWEEP_CYCLES; delay < HALT_SWEEP_CYCLES; delay++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        halt_during_copy_trial("halted during the copy", phase, delay, 0);
        halt_during_copy_trial("halted during the copy", phase, delay, HALTED_WAIT);
      end
    end

    for (int delay = -6; delay <= -2; delay++) begin
      for (int fills_cycles = 4; fills_cycles <= 12; fills_cycles += 2) begin
        for (int phase = 0; phase < 2; phase++) halt_during_copy_trial("halted during the copy, fills busy", phase, delay, 0, fills_cycles);
      end
    end

    for (int edge_number = 1; edge_number <= SWEEP_CYCLES; edge_number++) begin
      for (int phase = 0; phase < CLOCK_PHASES; phase++) pending_trial("not halted, set not yet offered", phase, edge_number);
    end

    for (int delay = 0; delay < TAIL_CYCLES; delay++) begin
      for (int phase = 0; phase < PHASES; phase++) finished_trial("not halted, copy finished", phase, delay);
    end

    for (int edge_number = 1; edge_number <= SWEEP_CYCLES; edge_number++) begin
      for (int phase = 0; phase < CLOCK_PHASES; phase++) forbidden_trial("not halted, CFG_READY 1, not allowed", phase, edge_number);
    end

    // Every eighth pass over the hclk period tries each request bucket, and
    // the passes between repeat only those that have met a reset
    begin
      int bucket_hits [REQUEST_BUCKETS];
      int attempts = 0;
      int pass = 0;
      bit hit;
      while (margin_resets < MARGIN_TRIALS && attempts < MARGIN_ATTEMPTS) begin
        for (int bucket = 0; bucket < REQUEST_BUCKETS && margin_resets < MARGIN_TRIALS; bucket++) begin
          if (pass % 8 == 0 || bucket_hits[bucket] > 0) begin
            margin_trial("not halted, CFG_READY 1, reset just before a capture", bucket, hit);
            attempts++;
            if (hit) bucket_hits[bucket]++;
          end
        end
        pass++;
      end
      trial_name = "stimulus";
      check(margin_resets >= MARGIN_TRIALS, $sformatf("%0d of %0d copies met a reset at most %0d ps before the capture", margin_resets, attempts, MARGIN_LEAD));
      $display("%0d copies of %0d met a reset %0d to %0d ps before the capture. In %0d of them the drop reached the first stage only at the second clk edge after the capture.",
               margin_resets, attempts, margin_lead_low, margin_lead_high, margin_late_drops);
    end

    for (int clocks = 11; clocks <= 16; clocks++) begin
      for (int phase = 0; phase < PHASES; phase++) halted_trial("case A", phase, 0, clocks);
    end

    for (int phase = 0; phase < PHASES; phase++) begin
      late_reset_trial("case B", phase, 1'b1);
      late_reset_trial("case B", phase, 1'b0);
    end

    // Each swept hclk edge must have met every sixteenth of the clk period
    trial_name = "stimulus";
    printed = 0;
    begin
      int fewest;
      int count;
      fewest = CLOCK_PHASES;
      foreach (phase_seen[key]) begin
        count = 0;
        for (int phase = 0; phase < CLOCK_PHASES; phase++) count += phase_seen[key][phase];
        check(count == CLOCK_PHASES, $sformatf("%s: slave reset met %0d clk phases", key, count));
        if (count < fewest) fewest = count;
      end
      $display("%0d swept hclk edges, each met in at least %0d of %0d sixteenths of the clk period", phase_seen.num(), fewest, CLOCK_PHASES);
    end

    foreach (sweep_trials[sweep]) begin
      $display("%s: %0d trials, %0d missed", sweep, sweep_trials[sweep], sweep_misses[sweep]);
    end
    $display("%0d trials, %0d missed, %0d recoveries, %0d captures, %0d frames", trials, misses, recoveries, captures, frame_count);
    $display("Around allowed resets, %0d captures took the reset values and %0d frames an earlier frame's set. %0d copies stayed open.",
             reset_captures, stale_frames, open_copies);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "register slave reset test failed");
    end
    $finish;
  end

  initial begin
    #(64'd4_000_000_000);
    $fatal(1, "register slave reset test timed out");
  end

endmodule
