// Reference cache: 64 sets of 4 lines, tags in flops, data in four banks
//
// A lookup compares the four ways of its set in the cycle it arrives and
// registers the answer. A miss takes a way that is not pending and a free fill
// slot. The allocation is registered with its slot and reaches the tag array
// and the fill table one cycle later, and the slot then waits for the address
// pipeline to send its AR. R beats pass a two-entry skid buffer that keeps each
// beat's bank, and write it in a cycle where the sequencer does not read that
// bank. A line turns valid in the cycle after its last beat is written.
// The aligner after the banks delivers the taps.
module obmc_refcache #(
  parameter int LANES = 4,
  localparam int SW = (LANES >= 4) ? 8 : 4
) (
  input  logic clk,
  input  logic reset,
  input  logic [7:0] tag_reset,
  input  logic port_reset,
  input  logic test_enable,

  // Lookup
  input  logic lk_valid,
  input  logic [27:0] lk_key,
  input  logic [7:0][3:0][5:0] lk_set,
  output logic lk_hit,
  output logic lk_miss,
  output logic [1:0] lk_way,

  // Bank read
  input  logic [3:0] rd_en,
  input  logic [7:0] rd_addr [4],

  // Aligner control and taps
  input  logic al_valid,
  input  logic [1:0] al_word,
  input  logic [7:0] al_pos [SW],
  input  logic [4:0] al_last,
  output logic tap_valid,
  output logic [9:0] tap_data [LANES][8],

  // Frame start and halt
  input  logic inv_req,
  output logic inv_done,
  output logic fills_idle,
  input  logic halt,

  // Configuration copy
  input  logic [33:0] cfg_base [7][3],
  input  logic [9:0] cfg_stride [7][2],
  input  logic [10:0] cfg_axi_attr,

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

  // Status
  output logic [31:0] miss_count,
  output logic [31:0] axi_error_count,
  output logic [31:0] stray_count,
  output logic axi_error,
  output logic stray
);

  // Only bit 1 of rresp tells an error
  logic unused_rresp;
  assign unused_rresp = axi_rresp[0];

  // Tag table
  logic [21:0] tag_key [64][4];
  logic [3:0] tag_valid [64];
  logic [3:0] tag_pending [64];
  logic [1:0] tag_pointer [64];

  // Lookup answers of each tag group, zero unless the set lies in the group
  logic [3:0] group_match [8];
  logic [3:0] group_valid [8];
  logic [3:0] group_pending [8];
  logic [1:0] group_pointer [8];

  // Fill table
  logic [3:0] fill_busy;
  logic [3:0] fill_busy_next;
  logic [3:0] fill_waiting;
  logic [3:0] fill_outstanding;
  logic [1:0] fill_received [4];
  logic [27:0] fill_key [4];
  logic [1:0] fill_way [4];

  // Allocation on its way into the tag array
  logic allocated;
  logic [5:0] allocated_set;
  logic [1:0] allocated_way;
  logic [21:0] allocated_tag;
  logic [1:0] allocated_slot;

  // Lookup, cycle c
  logic [5:0] lookup_set;
  logic [21:0] lookup_tag;
  logic [3:0] match;
  logic [3:0] looked_valid;
  logic [3:0] looked_pending;
  logic [1:0] looked_pointer;
  logic same_set;
  logic same_tag;
  logic [3:0] allocated_ways;
  logic [3:0] set_valid;
  logic [3:0] set_pending;
  logic [3:0] present_match;
  logic [3:0] hit_ways;
  logic [3:0] present_ways;
  logic [3:0] free_ways;
  logic [3:0] open_ways;
  logic [1:0] hit_way;
  logic [1:0] victim;
  logic [3:0] slots_taken;
  logic [1:0] slot;
  logic lookup_hit;
  logic allocate;

  assign lookup_set = {lk_key[12:9], lk_key[1:0]};
  assign lookup_tag = {lk_key[27:13], lk_key[8:2]};

  // Each group compares the keys of its own set, so only one bit a way and
  // group crosses the array.
  always_comb begin
    match = '0;
    looked_valid = '0;
    looked_pending = '0;
    looked_pointer = '0;
    for (int g = 0; g < 8; g++) begin
      match |= group_match[g];
      looked_valid |= group_valid[g];
      looked_pending |= group_pending[g];
      looked_pointer |= group_pointer[g];
    end
  end

  // The allocation of the previous cycle is not in the array yet. A lookup
  // of its set sees that way as pending with the registered tag, and the
  // pointer already past it, so the line is never allocated twice.
  assign same_set = allocated & (allocated_set == lookup_set);
  assign same_tag = allocated_tag == lookup_tag;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      allocated_ways[w] = same_set & (allocated_way == 2'(w));
      present_match[w] = allocated_ways[w] ? same_tag : match[w];
    end
  end

  assign set_valid = looked_valid & ~allocated_ways;
  assign set_pending = looked_pending | allocated_ways;
  assign hit_ways = match & set_valid;
  assign present_ways = present_match & (set_valid | set_pending);
  assign free_ways = ~set_valid & ~set_pending;
  assign open_ways = ~set_pending;
  assign lookup_hit = lk_valid & (|hit_ways);

  always_comb begin
    hit_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (hit_ways[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  // Victim: the lowest free way, else the first open way from the pointer
  always_comb begin
    logic [1:0] start_way;
    logic [1:0] candidate;
    start_way = same_set ? allocated_way + 2'd1 : looked_pointer;
    victim = start_way;
    for (int n = 3; n >= 0; n--) begin
      candidate = start_way + 2'(n);
      if (open_ways[candidate]) begin
        victim = candidate;
      end
    end
    for (int w = 3; w >= 0; w--) begin
      if (free_ways[w]) begin
        victim = 2'(w);
      end
    end
  end

  // Slot choice from registered state. The registered allocation has not
  // reached the fill table yet, so its slot is counted as taken here.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slots_taken[i] = fill_busy[i] | (allocated & (allocated_slot == 2'(i)));
    end
  end

  always_comb begin
    slot = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (!slots_taken[i]) begin
        slot = 2'(i);
      end
    end
  end

  assign allocate = lk_valid & ~(|present_ways) & (|open_ways) & ~(&slots_taken) & ~halt & ~inv_req;

  always_ff @(posedge clk) begin
    if (reset) begin
      lk_hit <= 1'b0;
      lk_miss <= 1'b0;
    end else begin
      lk_hit <= lookup_hit;
      lk_miss <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    lk_way <= lookup_hit ? hit_way : victim;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated <= 1'b0;
    end else begin
      allocated <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    allocated_set <= lookup_set;
    allocated_way <= victim;
    allocated_tag <= lookup_tag;
    allocated_slot <= slot;
  end

  // Skid buffer head and fill write
  logic [1:0] skid_valid;
  logic [1:0] skid_drop;
  logic [1:0] skid_id [2];
  logic [1:0] skid_bank [2];
  logic [79:0] skid_data [2];
  logic skid_head;
  logic skid_tail;
  logic head_valid;
  logic head_drop;
  logic [1:0] head_id;
  logic [1:0] head_bank;
  logic [3:0] write_request;
  logic blocked;
  logic pop;
  logic complete;
  logic [5:0] complete_set;
  logic [1:0] complete_way;
  logic completed;
  logic [1:0] completed_slot;
  logic [7:0] fill_address;
  logic [3:0] fill_write;

  assign head_valid = skid_valid[skid_head];
  assign head_drop = skid_drop[skid_head];
  assign head_id = skid_id[skid_head];
  assign head_bank = skid_bank[skid_head];

  // The write request comes from registers only. rd_en gates the SRAM write
  // and selects between next states computed ahead, because it arrives late
  // from the sequencer.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_request[b] = head_valid & ~head_drop & (head_bank == 2'(b));
      fill_write[b] = write_request[b] & ~rd_en[b];
    end
  end

  assign blocked = |(write_request & rd_en);
  assign pop = head_valid & ~blocked;
  assign complete = fill_write[3];
  assign complete_set = {fill_key[head_id][12:9], fill_key[head_id][1:0]};
  assign complete_way = fill_way[head_id];
  assign fill_address = {complete_set, complete_way};

  // The line stays pending for one more cycle after its last write, and a
  // lookup in that cycle answers none, never a miss.
  always_ff @(posedge clk) begin
    if (reset) begin
      completed <= 1'b0;
    end else begin
      completed <= complete;
    end
  end

  always_ff @(posedge clk) begin
    completed_slot <= head_id;
  end

  // Frame-start invalidation, once no fill is left
  logic invalidate;

  assign invalidate = inv_req & ~inv_done & ~(|fill_busy) & ~allocated;

  always_ff @(posedge clk) begin
    if (reset) begin
      inv_done <= 1'b0;
    end else begin
      inv_done <= invalidate;
    end
  end

  // Tag state in eight groups of eight sets, one clock gate per set and one
  // per key. Each group takes its own reset copy and its own copies of the
  // registered allocation and completion, from the same D as the shared
  // registers, because a gate enable is timed to the gate's early clock pin
  // and shared registers driving all 64 sets could not meet it.
  for (genvar g = 0; g < 8; g++) begin : g_group
    logic allocated_replica;
    logic [5:0] allocated_set_replica;
    logic [1:0] allocated_way_replica;
    logic completed_replica;
    logic [5:0] completed_set_replica;
    logic [1:0] completed_way_replica;
    logic inv_done_replica;
    logic fills_busy_replica;
    logic invalidate_here;

    always_ff @(posedge clk) begin
      if (tag_reset[g]) begin
        allocated_replica <= 1'b0;
        completed_replica <= 1'b0;
        inv_done_replica <= 1'b0;
        fills_busy_replica <= 1'b0;
      end else begin
        allocated_replica <= allocate;
        completed_replica <= complete;
        inv_done_replica <= invalidate;
        fills_busy_replica <= |fill_busy_next;
      end
    end

    always_ff @(posedge clk) begin
      allocated_set_replica <= lookup_set;
      allocated_way_replica <= victim;
      completed_set_replica <= complete_set;
      completed_way_replica <= complete_way;
    end

    // Equal to invalidate in every cycle, with the busy fill slots registered
    // as one bit
    assign invalidate_here = inv_req & ~inv_done_replica & ~fills_busy_replica & ~allocated_replica;

    for (genvar k = 0; k < 8; k++) begin : g_set
      localparam int s = 8 * g + k;

      logic allocate_here;
      logic complete_here;
      logic state_clk;
      logic [3:0] valid_next;
      logic [3:0] pending_next;

      assign allocate_here = allocated_replica & (allocated_set_replica == 6'(s));
      assign complete_here = completed_replica & (completed_set_replica == 6'(s));

      always_comb begin
        valid_next = tag_valid[s];
        pending_next = tag_pending[s];
        for (int w = 0; w < 4; w++) begin
          if (allocate_here && allocated_way_replica == 2'(w)) begin
            valid_next[w] = 1'b0;
            pending_next[w] = 1'b1;
          end
          if (complete_here && completed_way_replica == 2'(w)) begin
            valid_next[w] = 1'b1;
            pending_next[w] = 1'b0;
          end
        end
        if (invalidate_here) begin
          valid_next = 4'b0000;
        end
      end

      obmc_clock_gate u_state_gate (
        .clk(clk),
        .enable(tag_reset[g] | invalidate_here | allocate_here | complete_here),
        .test_enable(test_enable),
        .gated_clk(state_clk)
      );

      logic [3:0] valid;
      logic [3:0] pending;
      logic [1:0] pointer;

      always_ff @(posedge state_clk) begin
        if (tag_reset[g]) begin
          valid <= 4'b0000;
          pending <= 4'b0000;
          pointer <= 2'd0;
        end else begin
          valid <= valid_next;
          pending <= pending_next;
          if (allocate_here) begin
            pointer <= allocated_way_replica + 2'd1;
          end
        end
      end

      assign tag_valid[s] = valid;
      assign tag_pending[s] = pending;
      assign tag_pointer[s] = pointer;

      for (genvar w = 0; w < 4; w++) begin : g_way
        logic key_clk;

        obmc_clock_gate u_key_gate (
          .clk(clk),
          .enable(allocate_here & (allocated_way_replica == 2'(w))),
          .test_enable(test_enable),
          .gated_clk(key_clk)
        );

        logic [21:0] key;

        always_ff @(posedge key_clk) begin
          key <= allocated_tag;
        end

        assign tag_key[s][w] = key;
      end
    end

    // Lookup in this group, from the group's own copies of the set index
    always_comb begin
      for (int w = 0; w < 4; w++) begin
        logic here;
        logic [5:0] index;
        index = 6'(8 * g) + 6'(lk_set[g][w][2:0]);
        here = lk_set[g][w][5:3] == 3'(g);
        group_match[g][w] = here & (tag_key[index][w] == lookup_tag);
        group_valid[g][w] = here & tag_valid[index][w];
        group_pending[g][w] = here & tag_pending[index][w];
      end
    end

    assign group_pointer[g] = (lk_set[g][0][5:3] == 3'(g)) ? tag_pointer[6'(8 * g) + 6'(lk_set[g][0][2:0])] : 2'd0;
  end

  // Address pipeline and AR
  logic address_busy;
  logic start;
  logic [1:0] start_id;
  logic ar_done;

  always_comb begin
    start_id = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (fill_waiting[i]) begin
        start_id = 2'(i);
      end
    end
  end

  assign start = ~address_busy & (|fill_waiting);
  assign ar_done = axi_arvalid & axi_arready;

  obmc_axi_read_address u_address (
    .clk(clk),
    .reset(reset),
    .port_reset(port_reset),
    .test_enable(test_enable),
    .start(start),
    .start_id(start_id),
    .start_key(fill_key[start_id]),
    .busy(address_busy),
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
    .axi_arqos(axi_arqos)
  );

  // R transfer. A beat is classified when it is taken, because its ID can
  // be allocated again while it waits in the skid buffer. Beats of one ID come
  // in order, so the count taken so far is also the bank of the beat.
  logic rready;
  logic take;
  logic take_drop;
  logic take_error;

  assign axi_rready = rready & ~port_reset;
  assign take = axi_rvalid & axi_rready;
  assign take_drop = ~fill_outstanding[axi_rid];
  assign take_error = axi_rresp[1];

  // Fill table
  for (genvar i = 0; i < 4; i++) begin : g_fill
    logic allocate_here;
    logic entry_clk;

    assign allocate_here = allocated & (allocated_slot == 2'(i));

    assign fill_busy_next[i] = allocate_here | (fill_busy[i] & ~(completed & (completed_slot == 2'(i))));

    always_ff @(posedge clk) begin
      if (reset) begin
        fill_busy[i] <= 1'b0;
        fill_waiting[i] <= 1'b0;
        fill_outstanding[i] <= 1'b0;
        fill_received[i] <= 2'd0;
      end else begin
        fill_busy[i] <= fill_busy_next[i];
        if (allocate_here) begin
          fill_waiting[i] <= 1'b1;
        end
        if (start && start_id == 2'(i)) begin
          fill_waiting[i] <= 1'b0;
        end
        if (ar_done && axi_arid == 2'(i)) begin
          fill_outstanding[i] <= 1'b1;
        end else if (take && !take_drop && axi_rid == 2'(i) && fill_received[i] == 2'd3) begin
          fill_outstanding[i] <= 1'b0;
        end
        if (take && !take_drop && axi_rid == 2'(i)) begin
          fill_received[i] <= fill_received[i] + 2'd1;
        end
      end
    end

    obmc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(allocate_here),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    logic [27:0] key;
    logic [1:0] way;

    always_ff @(posedge entry_clk) begin
      key <= {allocated_tag[21:7], allocated_set[5:2], allocated_tag[6:0], allocated_set[1:0]};
      way <= allocated_way;
    end

    assign fill_key[i] = key;
    assign fill_way[i] = way;
  end

  // Skid buffer, two entries. rready stays high while an entry is free.
  logic [1:0] valid_held;
  logic [1:0] valid_popped;

  always_comb begin
    valid_held = skid_valid;
    valid_popped = skid_valid;
    valid_popped[skid_head] = 1'b0;
    if (take) begin
      valid_held[skid_tail] = 1'b1;
      valid_popped[skid_tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 2'b00;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
      rready <= 1'b0;
    end else begin
      skid_valid <= pop ? valid_popped : valid_held;
      skid_head <= skid_head ^ pop;
      if (take) begin
        skid_tail <= ~skid_tail;
      end
      rready <= pop ? ~(&valid_popped) : ~(&valid_held);
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic entry_clk;

    obmc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(take & (skid_tail == 1'(e))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    logic drop;
    logic [1:0] id;
    logic [1:0] bank;
    logic [79:0] data;

    always_ff @(posedge entry_clk) begin
      drop <= take_drop;
      id <= axi_rid;
      bank <= fill_received[axi_rid];
      for (int s = 0; s < 8; s++) begin
        data[10 * s +: 10] <= axi_rdata[16 * s +: 10];
      end
    end

    assign skid_drop[e] = drop;
    assign skid_id[e] = id;
    assign skid_bank[e] = bank;
    assign skid_data[e] = data;
  end

  // Banks. A read of the sequencer always wins, and the fill beat waits.
  logic [127:0] write_data;
  logic [127:0] bank_data [4];
  logic [3:0] bank_load;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      write_data[16 * s +: 16] = {6'b000000, skid_data[skid_head][10 * s +: 10]};
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    obmc_sram_256x128 u_bank (
      .clk(clk),
      .enable(rd_en[b] | write_request[b]),
      .write(fill_write[b]),
      .address(rd_en[b] ? rd_addr[b] : fill_address),
      .write_data(write_data),
      .read_data(bank_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_load <= 4'b0000;
    end else begin
      bank_load <= rd_en;
    end
  end

  obmc_aligner #(
    .LANES(LANES)
  ) u_aligner (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .bank_load(bank_load),
    .bank_data(bank_data),
    .al_valid(al_valid),
    .al_word(al_word),
    .al_pos(al_pos),
    .al_last(al_last),
    .tap_valid(tap_valid),
    .tap_data(tap_data)
  );

  // Idle status: no fill slot is busy, counting the slot of a registered
  // allocation. This is the value that a register of the slot state one
  // cycle earlier would hold (the allocation of that cycle is the registered
  // allocation now, and a completed slot is clear now), taken from the slot
  // state itself, so it does not wait on the tag compare.
  assign fills_idle = ~(|slots_taken);

  // Counters and sticky bits
  logic count_miss;
  logic count_error;
  logic count_stray;

  // An AR is counted in the cycle after its handshake, because axi_arready
  // arrives late from its port and the counter's clock gate takes its enable
  // early.
  always_ff @(posedge clk) begin
    if (reset) begin
      count_miss <= 1'b0;
    end else begin
      count_miss <= ar_done;
    end
  end

  assign count_error = take & take_error;
  assign count_stray = take & take_drop;

  obmc_refcache_counter u_miss_counter (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .increment(count_miss),
    .count(miss_count)
  );

  obmc_refcache_counter u_error_counter (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .increment(count_error),
    .count(axi_error_count)
  );

  obmc_refcache_counter u_stray_counter (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .increment(count_stray),
    .count(stray_count)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_error <= 1'b0;
      stray <= 1'b0;
    end else begin
      axi_error <= axi_error | count_error;
      stray <= stray | count_stray;
    end
  end

endmodule
