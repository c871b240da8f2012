// Unit test of the reference cache alone: a directed victim test of each set,
// then random steps, spare lookups and AXI traffic
`timescale 1ns/1ps
module refcache_tb;

  parameter int LANES = 4;
  localparam int SW = (LANES >= 4) ? 8 : 4;
  localparam int BEATS = SW / LANES;
  localparam int STEPS = 3000;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  // Ports
  logic lk_valid;
  logic [27:0] lk_key;
  logic lk_hit;
  logic lk_miss;
  logic [1:0] lk_way;
  logic [3:0] rd_en;
  logic [7:0] rd_addr [4];
  logic al_valid;
  logic [1:0] al_word;
  logic [7:0] al_pos [SW];
  logic [4:0] al_last;
  logic tap_valid;
  logic [9:0] tap_data [LANES][8];
  logic inv_req;
  logic inv_done;
  logic fills_idle;
  logic halt;
  logic [33:0] cfg_base [7][3];
  logic [9:0] cfg_stride [7][2];
  logic [10:0] cfg_axi_attr;
  logic axi_arvalid;
  logic axi_arready;
  logic [39:0] axi_araddr;
  logic [1:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arlock;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic [3:0] axi_arqos;
  logic axi_rvalid;
  logic axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0] axi_rid;
  logic [1:0] axi_rresp;
  logic [31:0] miss_count;
  logic [31:0] axi_error_count;
  logic [31:0] stray_count;
  logic axi_error;
  logic stray;

  obmc_refcache #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .reset(reset),
    .tag_reset({8{reset}}),
    .port_reset(reset),
    .test_enable(1'b0),
    .lk_valid(lk_valid),
    .lk_key(lk_key),
    .lk_set({32{lk_key[12:9], lk_key[1:0]}}),
    .lk_hit(lk_hit),
    .lk_miss(lk_miss),
    .lk_way(lk_way),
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
    .axi_arvalid(axi_arvalid),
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
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .miss_count(miss_count),
    .axi_error_count(axi_error_count),
    .stray_count(stray_count),
    .axi_error(axi_error),
    .stray(stray)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 10) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Memory contents: a sample is a hash of its line address and position
  function automatic logic [9:0] memory_sample(input logic [33:0] line, input int beat, input int element);
    logic [31:0] h;
    h = line[31:0] ^ {line[33:32], 30'd0};
    h = h * 32'h9E3779B1 + 32'(beat * 8 + element) * 32'h85EBCA77;
    h = h ^ (h >> 15);
    return h[9:0];
  endfunction

  function automatic logic [33:0] line_address(input logic [27:0] key);
    logic [2:0] reference;
    logic [1:0] plane;
    reference = key[27:25];
    plane = key[24:23];
    return cfg_base[reference][plane] + 34'(key[22:9]) * 34'(cfg_stride[reference][plane != 2'd0]) + 34'(key[8:0]);
  endfunction

  // Line keys: two sets of the steps' first lines, twelve tags each, so lines
  // are evicted often
  function automatic logic [27:0] random_key(input bit left);
    logic [2:0] reference;
    logic [1:0] plane;
    logic [13:0] row;
    logic [8:0] column;
    reference = 3'($urandom_range(0, 1) * 5);
    plane = 2'($urandom_range(0, 1) * 2);
    row = 14'(3 + 16 * $urandom_range(0, 2));
    column = left ? 9'd4 : 9'd5;
    return {reference, plane, row, column};
  endfunction

  task automatic new_configuration();
    for (int r = 0; r < 7; r++) begin
      for (int p = 0; p < 3; p++) begin
        cfg_base[r][p] = {2'($urandom_range(0, 3)), $urandom()};
      end
      cfg_stride[r][0] = 10'($urandom_range(1, 1023));
      cfg_stride[r][1] = 10'($urandom_range(1, 1023));
    end
  endtask

  // AXI slave: one read per ID, beats of any ID in any order, none for a held line
  logic [33:0] read_line [4];
  int read_beats [4];
  bit read_busy [4];
  bit stray_now;
  int ar_seen = 0;
  int error_beats = 0;
  int stray_beats = 0;
  int ar_before_reset = 0;
  int error_before_reset = 0;
  int stray_before_reset = 0;
  int beats_taken = 0;
  bit allow_stray = 1'b1;
  int rready_low_cycles = 0;
  int frames = 0;
  int resets = 0;
  logic [33:0] held_lines [$];

  function automatic bit line_held(input logic [33:0] line);
    foreach (held_lines[i]) begin
      if (held_lines[i] == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    int candidates [$];
    int pick;
    bit taken;

    if (reset) begin
      axi_rvalid <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      if (axi_arvalid && axi_arready) begin
        ar_seen++;
        if (read_busy[axi_arid]) begin
          fail($sformatf("second AR on ID %0d", axi_arid));
        end
        if (axi_araddr[5:0] != 6'd0 || axi_arlen != 8'd3 || axi_arsize != 3'd4 || axi_arburst != 2'd1 || axi_arlock) begin
          fail("AR attributes");
        end
        if ({axi_arqos, axi_arprot, axi_arcache} != cfg_axi_attr) begin
          fail("AR cache, prot or qos");
        end
        read_busy[axi_arid] = 1'b1;
        read_line[axi_arid] = axi_araddr[39:6];
        read_beats[axi_arid] = 0;
      end

      taken = axi_rvalid && axi_rready;
      if (taken) begin
        beats_taken++;
        if (axi_rresp[1]) begin
          error_beats++;
        end
        if (stray_now) begin
          stray_beats++;
        end else begin
          read_beats[axi_rid]++;
          if (read_beats[axi_rid] == 4) begin
            read_busy[axi_rid] = 1'b0;
          end
        end
      end

      if (!axi_rvalid || taken) begin
        axi_rvalid <= 1'b0;
        stray_now = 1'b0;
        candidates.delete();
        for (int i = 0; i < 4; i++) begin
          if (read_busy[i] && !line_held(read_line[i])) begin
            candidates.push_back(i);
          end
        end
        pick = $urandom_range(0, 99);
        if (allow_stray && pick < 2 && candidates.size() < 4) begin
          // Stray beat on an idle ID. The AR channel is held while it waits so
          // that its ID cannot become outstanding.
          do begin
            pick = $urandom_range(0, 3);
          end while (read_busy[pick]);
          stray_now = 1'b1;
          axi_rvalid <= 1'b1;
          axi_rid <= 2'(pick);
          axi_rresp <= 2'd0;
          axi_rdata <= {4{$urandom()}};
        end else if (candidates.size() > 0 && pick < 75) begin
          pick = candidates[$urandom_range(0, candidates.size() - 1)];
          axi_rvalid <= 1'b1;
          axi_rid <= 2'(pick);
          axi_rresp <= ($urandom_range(0, 15) == 0) ? 2'($urandom_range(2, 3)) : 2'($urandom_range(0, 1));
          for (int s = 0; s < 8; s++) begin
            axi_rdata[16 * s +: 16] <= {6'($urandom()), memory_sample(read_line[pick], read_beats[pick], s)};
          end
        end
      end
      axi_arready <= !stray_now && ($urandom_range(0, 3) != 0);
    end
  end

  // Steps: one or two lines looked up back to back, read when all hit
  typedef struct {
    bit two_lines;
    logic [27:0] first;
    logic [27:0] second;
    logic [1:0] word;
  } step_t;

  typedef struct {
    logic [9:0] samples [32];
    logic [7:0] pos [SW];
    logic [4:0] last;
    logic [1:0] word;
  } expect_t;

  step_t step;
  int phase;
  bit stepping = 1'b0;
  bit hog = 1'b0;
  int hog_bank;
  logic [1:0] first_way;
  bit first_hit;
  bit issue;
  int steps_done = 0;
  int retries = 0;
  int spare_lookups = 0;
  bit spare_slot;
  bit halt_before = 1'b0;
  bit inv_before = 1'b0;
  bit directed = 1'b0;
  bit directed_lookup = 1'b0;
  logic [27:0] directed_key;

  // Issue decision and bank read, combinational from the lookup registers
  always_comb begin
    issue = 1'b0;
    rd_en = 4'b0000;
    for (int b = 0; b < 4; b++) begin
      rd_addr[b] = 8'd0;
    end
    if (stepping && !step.two_lines && phase == 2 && lk_hit) begin
      issue = 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (b >= step.word) begin
          rd_en[b] = 1'b1;
          rd_addr[b] = {step.first[12:9], step.first[1:0], lk_way};
        end
      end
    end
    if (stepping && step.two_lines && phase == 3 && lk_hit && first_hit) begin
      issue = 1'b1;
      for (int b = 0; b < 4; b++) begin
        rd_en[b] = 1'b1;
        rd_addr[b] = (b >= step.word) ? {step.first[12:9], step.first[1:0], first_way}
                                      : {step.second[12:9], step.second[1:0], lk_way};
      end
    end
    if (hog && !issue && !issued_valid) begin
      rd_en[hog_bank] = 1'b1;
    end
  end

  expect_t issued_expect;
  bit issued_valid;

  function automatic expect_t make_expect(input step_t s);
    expect_t e;
    for (int j = 0; j < 4; j++) begin
      int bank;
      logic [33:0] line;
      bank = (s.word + j) % 4;
      line = (s.word + j < 4) ? line_address(s.first) : line_address(s.second);
      for (int x = 0; x < 8; x++) begin
        e.samples[8 * j + x] = (!s.two_lines && s.word + j >= 4) ? 10'd0 : memory_sample(line, bank, x);
      end
    end
    e.word = s.word;
    e.last = s.two_lines ? 5'($urandom_range(0, 31)) : 5'($urandom_range(0, 8 * (4 - s.word) - 1));
    for (int k = 0; k < SW; k++) begin
      e.pos[k] = 8'($signed($urandom_range(0, 48)) - 8);
    end
    return e;
  endfunction

  // Lookup slot and step sequencing. Phase 1 is the lookup of the first
  // line, phase 2 its answer (and the lookup of the second line), phase 3 the
  // answer of the second line.
  function automatic bit step_ends();
    return (phase == 2 && !step.two_lines) || phase == 3;
  endfunction

  // Step state changes only by nonblocking assignment, because the bank
  // read is combinational from it.
  always @(posedge clk) begin
    int next_phase;
    step_t next_step;
    next_phase = phase;
    next_step = step;
    if (reset) begin
      lk_valid <= 1'b0;
      issued_valid <= 1'b0;
      phase <= 0;
    end else begin
      lk_valid <= 1'b0;
      spare_slot = 1'b1;

      if (halt_before && lk_miss) begin
        fail("miss answered while halted");
      end
      if (inv_before && lk_miss) begin
        fail("miss answered during invalidation");
      end
      halt_before <= halt;
      inv_before <= inv_req;

      issued_valid <= issue;
      if (issue) begin
        issued_expect <= make_expect(step);
        steps_done++;
      end else if (step_ends()) begin
        retries++;
      end
      if (phase == 2) begin
        first_hit <= lk_hit;
        first_way <= lk_way;
      end

      if (phase == 0 || step_ends()) begin
        next_phase = 0;
        if (stepping) begin
          if (issue || $urandom_range(0, 3) == 0) begin
            next_step.two_lines = $urandom_range(0, 1);
            next_step.first = random_key(1'b1);
            next_step.second = {next_step.first[27:9], 9'd5};
            next_step.word = next_step.two_lines ? 2'($urandom_range(1, 3)) : 2'($urandom_range(0, 3));
          end
          lk_valid <= 1'b1;
          lk_key <= next_step.first;
          spare_slot = 1'b0;
          next_phase = 1;
        end
      end else if (phase == 1) begin
        if (step.two_lines) begin
          lk_valid <= 1'b1;
          lk_key <= step.second;
          spare_slot = 1'b0;
        end
        next_phase = 2;
      end else if (phase == 2) begin
        next_phase = 3;
      end
      phase <= next_phase;
      step <= next_step;

      if (directed_lookup) begin
        lk_valid <= 1'b1;
        lk_key <= directed_key;
      end

      // Lookups of no step in free slots
      if (spare_slot && !directed && !inv_req && $urandom_range(0, 2) == 0) begin
        lk_valid <= 1'b1;
        lk_key <= random_key($urandom_range(0, 1));
        spare_lookups++;
      end
    end
  end

  // Aligner control in T + 2, taps checked in T + 3 + b
  expect_t control_expect;
  expect_t check_expect [BEATS + 1];
  bit check_valid [BEATS + 1];

  always @(posedge clk) begin
    al_valid <= issued_valid && !reset;
    control_expect <= issued_expect;
    al_word <= issued_expect.word;
    al_last <= issued_expect.last;
    al_pos <= issued_expect.pos;
  end

  always @(posedge clk) begin
    check_valid[0] <= al_valid;
    check_expect[0] <= control_expect;
    for (int b = 1; b <= BEATS; b++) begin
      check_valid[b] <= check_valid[b - 1];
      check_expect[b] <= check_expect[b - 1];
    end
  end

  always @(posedge clk) begin
    int beat;
    bit active;
    active = 1'b0;
    beat = 0;
    for (int b = 0; b < BEATS; b++) begin
      if (check_valid[b]) begin
        active = 1'b1;
        beat = b;
      end
    end
    if (!reset && tap_valid != active) begin
      fail("tap_valid");
    end
    if (!reset && active) begin
      for (int j = 0; j < LANES; j++) begin
        int column;
        column = beat * LANES + j;
        for (int t = 0; t < 8; t++) begin
          int index;
          index = int'($signed(check_expect[beat].pos[column])) + t;
          if (index < 0) begin
            index = 0;
          end
          if (index > int'(check_expect[beat].last)) begin
            index = int'(check_expect[beat].last);
          end
          if (tap_data[j][t] !== check_expect[beat].samples[index]) begin
            fail($sformatf("beat %0d column %0d tap %0d: got %0d expected %0d (sample %0d)", beat, column, t,
                           tap_data[j][t], check_expect[beat].samples[index], index));
          end
        end
      end
    end
  end

  // Coverage of a dropped beat that waits while its ID is allocated again
  int stray_behind_fill = 0;

  always @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (!reset && dut.skid_valid[e] && dut.skid_drop[e] && dut.fill_busy[dut.skid_id[e]]) begin
        stray_behind_fill++;
      end
    end
  end

  // Allocations as they enter the tag array: never a pending way, never a
  // tag already held by another way of the set
  int lookups_behind_allocation = 0;
  int allocations_behind_allocation = 0;

  always @(posedge clk) begin
    if (!reset && dut.allocated) begin
      if (dut.tag_pending[dut.allocated_set][dut.allocated_way]) begin
        fail($sformatf("set %0d way %0d allocated while pending", dut.allocated_set, dut.allocated_way));
      end
      for (int w = 0; w < 4; w++) begin
        if (w != int'(dut.allocated_way) && (dut.tag_valid[dut.allocated_set][w] || dut.tag_pending[dut.allocated_set][w]) &&
            dut.tag_key[dut.allocated_set][w] == dut.allocated_tag) begin
          fail($sformatf("set %0d: tag allocated in way %0d is already in way %0d", dut.allocated_set, dut.allocated_way, w));
        end
      end
    end
    if (!reset && lk_valid && dut.same_set) begin
      lookups_behind_allocation++;
      if (dut.allocate) begin
        allocations_behind_allocation++;
      end
    end
  end

  // Every tag group's copies of the allocation and of the invalidation agree
  // with the shared registers
  for (genvar g = 0; g < 8; g++) begin : g_group_check
    always @(posedge clk) begin
      if (!reset) begin
        if ({dut.g_group[g].allocated_replica, dut.g_group[g].allocated_set_replica, dut.g_group[g].allocated_way_replica} !==
            {dut.allocated, dut.allocated_set, dut.allocated_way}) begin
          fail($sformatf("tag group %0d: allocation copy differs", g));
        end
        if (dut.g_group[g].completed_replica !== dut.completed) begin
          fail($sformatf("tag group %0d: completion copy differs", g));
        end
        if (dut.g_group[g].invalidate_here !== dut.invalidate) begin
          fail($sformatf("tag group %0d: invalidation differs", g));
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!reset && axi_rvalid && !axi_rready) begin
      rready_low_cycles++;
    end
  end

  // Controls change at the falling edge, away from the sampling edge
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Directed victim test of each set, against a reference copy of the set

  int directed_set;
  logic [27:0] model_key [4];
  bit model_valid [4];
  bit model_pending [4];
  int model_pointer = 0;
  int directed_checks = 0;
  int directed_victims = 0;
  bit directed_done = 1'b0;

  function automatic logic [27:0] directed_line(input int n);
    return {3'd2, 2'd0, 14'(directed_set / 4 + 16 * n), 9'(directed_set % 4)};
  endfunction

  // The lowest way that is neither valid nor pending, else the first way from
  // the pointer that is not pending. A fill slot is needed as well, and every
  // slot in use belongs to a pending way of this set.
  function automatic int model_victim();
    int victim;
    int pending_ways;
    victim = -1;
    pending_ways = 0;
    for (int n = 3; n >= 0; n--) begin
      if (!model_pending[(model_pointer + n) % 4]) begin
        victim = (model_pointer + n) % 4;
      end
    end
    for (int w = 3; w >= 0; w--) begin
      pending_ways += int'(model_pending[w]);
      if (!model_valid[w] && !model_pending[w]) begin
        victim = w;
      end
    end
    return (pending_ways == 4) ? -1 : victim;
  endfunction

  task automatic directed_fail(input logic [27:0] key, input string message);
    fail($sformatf("directed, set %0d, line %h: %s", directed_set, key, message));
  endtask

  // Compares the answer of one lookup with the reference and applies it
  task automatic check_answer(input logic [27:0] key);
    int way;
    int victim;
    way = -1;
    for (int w = 0; w < 4; w++) begin
      if ((model_valid[w] || model_pending[w]) && model_key[w] == key) begin
        way = w;
      end
    end
    directed_checks++;
    if (way >= 0 && model_valid[way]) begin
      if (!lk_hit || lk_miss || int'(lk_way) != way) begin
        directed_fail(key, $sformatf("hit %0d miss %0d way %0d, expected a hit in way %0d", lk_hit, lk_miss, lk_way, way));
      end
    end else if (way >= 0) begin
      // A released fill may have completed since the last lookup
      if (lk_hit && !lk_miss && int'(lk_way) == way && !line_held(line_address(key))) begin
        model_valid[way] = 1'b1;
        model_pending[way] = 1'b0;
      end else if (lk_hit || lk_miss) begin
        directed_fail(key, $sformatf("hit %0d miss %0d way %0d while the line is filled in way %0d", lk_hit, lk_miss, lk_way, way));
      end
    end else begin
      victim = model_victim();
      if (victim < 0) begin
        if (lk_hit || lk_miss) begin
          directed_fail(key, $sformatf("hit %0d miss %0d, expected none with every way pending", lk_hit, lk_miss));
        end
      end else begin
        directed_victims++;
        if (lk_hit || !lk_miss) begin
          directed_fail(key, $sformatf("hit %0d miss %0d, expected a miss", lk_hit, lk_miss));
        end else if (!dut.allocated || int'(dut.allocated_set) != directed_set || int'(dut.allocated_way) != victim) begin
          directed_fail(key, $sformatf("allocated way %0d, expected way %0d (valid %0d%0d%0d%0d, pending %0d%0d%0d%0d, pointer %0d)",
                                       dut.allocated_way, victim, model_valid[3], model_valid[2], model_valid[1], model_valid[0],
                                       model_pending[3], model_pending[2], model_pending[1], model_pending[0], model_pointer));
        end
        model_key[victim] = key;
        model_valid[victim] = 1'b0;
        model_pending[victim] = 1'b1;
        model_pointer = (victim + 1) % 4;
      end
    end
  endtask

  // Lookups in consecutive cycles. The answer to a lookup in cycle c is read in
  // c + 1, and the reference applies it before it checks the next answer.
  task automatic directed_lookups(input logic [27:0] keys [$]);
    for (int i = 0; i <= keys.size() + 1; i++) begin
      directed_lookup = i < keys.size();
      if (i < keys.size()) begin
        directed_key = keys[i];
      end
      if (i >= 2) begin
        check_answer(keys[i - 2]);
      end
      @(negedge clk);
    end
  endtask

  task automatic hold_line(input logic [27:0] key);
    held_lines.push_back(line_address(key));
  endtask

  task automatic release_line(input logic [27:0] key);
    foreach (held_lines[i]) begin
      if (held_lines[i] == line_address(key)) begin
        held_lines.delete(i);
        break;
      end
    end
  endtask

  // Looks the line up until its fill has completed
  task automatic wait_fill(input logic [27:0] key);
    for (int attempt = 0; attempt < 200; attempt++) begin
      for (int w = 0; w < 4; w++) begin
        if (model_valid[w] && model_key[w] == key) begin
          return;
        end
      end
      directed_lookups('{key});
      wait_cycles(2);
    end
    directed_fail(key, "fill not complete after 200 lookups");
  endtask

  task automatic directed_victim_test(input int set);
    logic [27:0] line [8];
    directed_set = set;
    for (int n = 0; n < 8; n++) begin
      line[n] = directed_line(n);
    end
    for (int w = 0; w < 4; w++) begin
      model_valid[w] = 1'b0;
      model_pending[w] = 1'b0;
    end
    directed = 1'b1;
    allow_stray = 1'b0;
    wait_cycles(2);

    // Empty set: ways 0 to 3 in order, the fills of ways 0 and 1 held back
    hold_line(line[0]);
    hold_line(line[1]);
    for (int n = 0; n < 4; n++) begin
      directed_lookups('{line[n]});
    end
    wait_fill(line[2]);
    wait_fill(line[3]);

    // Ways 0 and 1 still filling after way 2 completed, pointer on way 0
    directed_lookups('{line[0]});
    directed_lookups('{line[1]});
    directed_lookups('{line[4]});
    wait_fill(line[4]);
    directed_lookups('{line[2]});
    wait_fill(line[2]);

    // Held fills in three ways, then in all four
    hold_line(line[5]);
    hold_line(line[6]);
    directed_lookups('{line[5]});
    directed_lookups('{line[6]});
    directed_lookups('{line[7]});

    release_line(line[0]);
    wait_fill(line[0]);
    release_line(line[5]);
    release_line(line[6]);
    wait_fill(line[5]);
    wait_fill(line[6]);

    // Two misses in consecutive cycles, the second starting from a pending way
    directed_lookups('{line[2], line[3]});
    release_line(line[1]);
    for (int w = 0; w < 4; w++) begin
      if (model_pending[w]) begin
        wait_fill(model_key[w]);
      end
    end
    for (int w = 0; w < 4; w++) begin
      directed_lookups('{model_key[w]});
    end

    // After an invalidation the lowest free way wins over the pointer
    inv_req = 1'b1;
    while (!inv_done) begin
      @(negedge clk);
    end
    inv_req = 1'b0;
    for (int w = 0; w < 4; w++) begin
      model_valid[w] = 1'b0;
    end
    @(negedge clk);
    directed_lookups('{line[4]});
    wait_fill(line[4]);

    while (any_read()) begin
      @(negedge clk);
    end
    directed = 1'b0;
    allow_stray = 1'b1;
  endtask

  function automatic bit any_read();
    bit busy;
    busy = 1'b0;
    for (int i = 0; i < 4; i++) begin
      busy |= read_busy[i];
    end
    return busy;
  endfunction

  task automatic quiet_steps();
    stepping = 1'b0;
    wait_cycles(8);
  endtask

  task automatic frame_start();
    quiet_steps();
    new_configuration();
    inv_req = 1'b1;
    while (!inv_done) begin
      @(negedge clk);
      if (inv_done && any_read()) begin
        fail("invalidation with a read outstanding");
      end
    end
    inv_req = 1'b0;
    frames++;
    @(negedge clk);
    stepping = 1'b1;
  endtask

  task automatic halt_and_reset();
    stepping = 1'b0;
    halt = 1'b1;
    allow_stray = 1'b0;
    wait_cycles(4);
    while (!(fills_idle && !axi_rvalid)) begin
      @(negedge clk);
    end
    wait_cycles(2);
    if (any_read()) begin
      fail("fills_idle with a read outstanding");
    end
    reset = 1'b1;
    wait_cycles(4);
    if (miss_count != 0 || stray_count != 0 || axi_error_count != 0 || axi_rready || axi_arvalid) begin
      fail("core reset");
    end
    ar_before_reset += ar_seen;
    error_before_reset += error_beats;
    stray_before_reset += stray_beats;
    ar_seen = 0;
    error_beats = 0;
    stray_beats = 0;
    reset = 1'b0;
    resets++;
    halt = 1'b0;
    allow_stray = 1'b1;
    wait_cycles(2);
    stepping = 1'b1;
  endtask

  initial begin
    new_configuration();
    cfg_axi_attr = 11'h2;
    inv_req = 1'b0;
    halt = 1'b0;
    for (int i = 0; i < 4; i++) begin
      read_busy[i] = 1'b0;
    end
    al_valid = 1'b0;
    wait_cycles(5);
    reset = 1'b0;
    wait_cycles(2);
    for (int set = 0; set < 64; set++) begin
      directed_victim_test(set);
    end
    directed_done = directed_checks > 0 && held_lines.size() == 0;
    stepping = 1'b1;

    while (steps_done < STEPS) begin
      int event_kind;
      wait_cycles($urandom_range(20, 120));
      event_kind = $urandom_range(0, 9);
      if (event_kind == 0) begin
        frame_start();
      end else if (event_kind == 1) begin
        halt = 1'b1;
        wait_cycles($urandom_range(5, 40));
        halt = 1'b0;
      end else if (event_kind == 2) begin
        hog_bank = $urandom_range(0, 3);
        hog = 1'b1;
        wait_cycles($urandom_range(10, 40));
        hog = 1'b0;
      end else if (event_kind == 3 && $urandom_range(0, 3) == 0) begin
        halt_and_reset();
      end
    end

    quiet_steps();
    halt = 1'b1;
    allow_stray = 1'b0;
    while (!(fills_idle && !axi_rvalid)) begin
      @(negedge clk);
    end
    wait_cycles(4);
    if (miss_count != 32'(ar_seen)) begin
      fail($sformatf("miss_count %0d, ARs %0d", miss_count, ar_seen));
    end
    if (axi_error_count != 32'(error_beats) || axi_error != (error_beats > 0)) begin
      fail($sformatf("axi_error_count %0d, error beats %0d", axi_error_count, error_beats));
    end
    if (stray_count != 32'(stray_beats) || stray != (stray_beats > 0)) begin
      fail($sformatf("stray_count %0d, stray beats %0d", stray_count, stray_beats));
    end
    ar_seen += ar_before_reset;
    error_beats += error_before_reset;
    stray_beats += stray_before_reset;
    $display("LANES %0d: %0d steps, %0d retries, %0d spare lookups, %0d ARs, %0d beats, %0d error beats, %0d stray beats, %0d cycles with rready low, %0d frame starts, %0d core resets",
             LANES, steps_done, retries, spare_lookups, ar_seen, beats_taken, error_beats, stray_beats, rready_low_cycles, frames, resets);
    $display("%0d cycles with a dropped beat waiting on an allocated ID", stray_behind_fill);
    $display("%0d lookups of a set allocated in the cycle before, %0d of them allocating", lookups_behind_allocation,
             allocations_behind_allocation);
    $display("directed test of 64 sets: %0d lookups checked, %0d victims", directed_checks, directed_victims);
    if (errors == 0 && directed_done && steps_done >= STEPS && ar_seen > 100 && stray_beats > 0 && error_beats > 0 && rready_low_cycles > 0 && frames > 0 && resets > 0 &&
        allocations_behind_allocation > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
