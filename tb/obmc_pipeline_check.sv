// Pipeline timing checks of obmc: window read to blended write, and the one-cycle tag lookup
module obmc_pipeline_check (
  input  logic clk,
  input  logic reset,

  // Issue stage of the strip walk
  input  logic issue,
  input  logic step_fetch,
  input  logic step_emit,
  input  logic step_entry,
  input  logic [5:0] step_row,
  input  logic [1:0] entry_plane [2],
  input  logic [2:0] entry_word [2],
  input  logic [3:0] entry_banks [2],

  // Bank SRAM wrappers of the cache
  input  logic [3:0] bank_enable,
  input  logic [3:0] bank_write,
  input  logic [7:0] bank_address [4],

  // Buffer SRAM wrappers, and which of their writes are blends
  input  logic [2:0] buffer_enable,
  input  logic [2:0] buffer_write,
  input  logic [7:0] buffer_address [3],
  input  logic [2:0] buffer_blend,

  // Lookup port and the cache's tag table events
  input  logic lk_valid,
  input  logic [27:0] lk_key,
  input  logic lk_hit,
  input  logic [1:0] lk_way,
  input  logic lk_miss,
  input  logic allocated,
  input  logic [1:0] allocated_way,
  input  logic invalidate
);

  localparam int WRITE_EDGES = 13;
  localparam int LIMIT_EDGES = 16;

  longint edge_count = 0;
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (clk edge %0d)", reason, edge_count);
      $finish;
    end
  endtask

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // ---------------------------------------------------------------------------
  // Window latency

  // Every issued step reads one reference row, so each bank of its entry's
  // pattern must take a read at its issue edge. That read completes the window
  // of an emitting step, whether it shifts a new row in or refreshes the newest
  // one, and the blend write follows exactly 13 edges later. The read is judged
  // at the bank SRAM wrappers, because the walk's fetch flag is low on a refresh
  // step although it reads. The flag only sorts the steps for the figures.
  typedef struct packed {
    longint issued;
    logic refresh;
    logic [1:0] plane;
    logic [5:0] row;
    logic [1:0] sram;
    logic [7:0] address;
  } blend_t;

  blend_t blends [$];
  longint steps = 0;
  longint windows = 0;
  longint refreshes = 0;
  longint flushed = 0;
  longint worst = 0;

  // Buffer placement of a blended word
  function automatic logic [1:0] word_sram(input logic [1:0] plane, input logic [5:0] row);
    return (plane == 2'd0) ? {1'b0, row[0]} : 2'd2;
  endfunction

  function automatic logic [7:0] word_address(input logic [1:0] plane, input logic [5:0] row, input logic [2:0] word);
    if (plane == 2'd0) begin
      return {row[5:1], word};
    end
    return {plane == 2'd2, row[4:0], word[1:0]};
  endfunction

  always @(posedge clk) begin
    logic [3:0] bank_read;
    logic [3:0] pattern;

    if (reset) begin
      flushed += blends.size();
      blends.delete();
    end else begin
      // Blend writes taken at this edge
      for (int s = 0; s < 3; s++) begin
        if (buffer_enable[s] && buffer_write[s] && buffer_blend[s]) begin
          if (blends.size() == 0) begin
            fail($sformatf("window latency: blend write to buffer SRAM %0d word %0d with no emitting step before it",
                           s, buffer_address[s]));
          end else if (blends[0].sram != 2'(s) || blends[0].address != buffer_address[s]) begin
            fail($sformatf("window latency: blend write to buffer SRAM %0d word %0d, but the oldest step issued at edge %0d blends SRAM %0d word %0d",
                           s, buffer_address[s], blends[0].issued, blends[0].sram, blends[0].address));
          end else if (edge_count - blends[0].issued != WRITE_EDGES) begin
            fail($sformatf("window latency: step issued at edge %0d written at edge %0d, %0d edges after its read where the pipeline gives %0d",
                           blends[0].issued, edge_count, edge_count - blends[0].issued, WRITE_EDGES));
          end else begin
            windows++;
            if (blends[0].refresh) refreshes++;
            if (edge_count - blends[0].issued > worst) worst = edge_count - blends[0].issued;
            void'(blends.pop_front());
          end
        end
      end

      if (blends.size() > 0 && edge_count - blends[0].issued >= LIMIT_EDGES) begin
        fail($sformatf("window latency: step issued at edge %0d (SRAM %0d word %0d) has no blend write within %0d edges",
                       blends[0].issued, blends[0].sram, blends[0].address, LIMIT_EDGES));
      end

      // Steps issued at this edge, and their bank reads
      if (issue) begin
        bank_read = bank_enable & ~bank_write;
        pattern = entry_banks[step_entry];
        steps++;
        if (bank_read == 4'd0) begin
          if (step_emit) begin
            fail($sformatf("window latency: emitting step issued at edge %0d (plane %0d row %0d) has no bank read of its own",
                           edge_count, entry_plane[step_entry], step_row));
          end else begin
            fail($sformatf("window latency: step issued at edge %0d (plane %0d) has no bank read",
                           edge_count, entry_plane[step_entry]));
          end
        end else if ((pattern & ~bank_read) != 4'd0) begin
          fail($sformatf("window latency: step issued at edge %0d reads banks %04b, but only banks %04b take a read",
                         edge_count, pattern, bank_read));
        end
      end

      if (issue && step_emit) begin
        blends.push_back('{
          issued: edge_count,
          refresh: !step_fetch,
          plane: entry_plane[step_entry],
          row: step_row,
          sram: word_sram(entry_plane[step_entry], step_row),
          address: word_address(entry_plane[step_entry], step_row, entry_word[step_entry])
        });
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tag lookup

  // The shadow table follows the cache's own events: the registered
  // allocation written into the array (way invalid and pending, with the key
  // of the lookup one cycle before it), the fourth beat of a fill written into
  // bank 3 (line valid two cycles later), and the frame-start invalidation.
  logic [27:0] shadow_key [64][4];
  logic [3:0] shadow_valid [64];
  logic [3:0] shadow_pending [64];

  logic [27:0] previous_key;
  logic fill_done;
  logic [7:0] fill_line;

  // The answer due in the next cycle
  logic expect_valid;
  logic expect_hit;
  logic [3:0] expect_ways;
  logic expect_present;
  logic [27:0] expect_key;
  longint lookups = 0;
  longint lookup_hits = 0;

  function automatic logic [5:0] key_set(input logic [27:0] key);
    return {key[12:9], key[1:0]};
  endfunction

  always @(posedge clk) begin
    logic [5:0] set;
    logic [3:0] valid;
    logic [3:0] present;
    logic [3:0] same;

    if (reset) begin
      expect_valid <= 1'b0;
      fill_done <= 1'b0;
      for (int s = 0; s < 64; s++) begin
        shadow_valid[s] <= '0;
        shadow_pending[s] <= '0;
      end
    end else begin
      // Answer of the lookup in the cycle before
      if (expect_valid) begin
        lookups++;
        if (expect_hit) lookup_hits++;
        if (expect_hit && !lk_hit) begin
          fail($sformatf("lookup: key %07h is valid in ways %04b of its set, but lk_hit is low in the next cycle",
                         expect_key, expect_ways));
        end else if (!expect_hit && lk_hit) begin
          fail($sformatf("lookup: key %07h is not valid in its set, but lk_hit is high in the next cycle", expect_key));
        end else if (lk_hit && !expect_ways[lk_way]) begin
          fail($sformatf("lookup: key %07h hit in way %0d, but the table holds it in ways %04b",
                         expect_key, lk_way, expect_ways));
        end else if (lk_miss && expect_present) begin
          fail($sformatf("lookup: key %07h answered as a miss while its set holds it valid or pending", expect_key));
        end
      end else if (lk_hit || lk_miss) begin
        fail($sformatf("lookup: answer (hit %b, miss %b) in a cycle that follows no lookup", lk_hit, lk_miss));
      end
      if (lk_hit && lk_miss) begin
        fail("lookup: lk_hit and lk_miss both high");
      end

      // Table as it stands in this cycle, with the registered allocation applied
      set = key_set(lk_key);
      valid = shadow_valid[set];
      present = '0;
      for (int w = 0; w < 4; w++) begin
        same[w] = shadow_key[set][w] == lk_key;
        if (allocated && key_set(previous_key) == set && allocated_way == 2'(w)) begin
          valid[w] = 1'b0;
          same[w] = previous_key == lk_key;
          present[w] = same[w];
        end else begin
          present[w] = same[w] && (shadow_valid[set][w] || shadow_pending[set][w]);
        end
      end
      if ($countones(valid & same) > 1) begin
        fail($sformatf("lookup: key %07h is valid in more than one way (%04b)", lk_key, valid & same));
      end
      expect_valid <= lk_valid;
      expect_hit <= |(valid & same);
      expect_ways <= valid & same;
      expect_present <= |present;
      expect_key <= lk_key;

      // Table updates, in the order the cache applies them
      if (allocated) begin
        shadow_key[key_set(previous_key)][allocated_way] <= previous_key;
        shadow_valid[key_set(previous_key)][allocated_way] <= 1'b0;
        shadow_pending[key_set(previous_key)][allocated_way] <= 1'b1;
      end
      if (fill_done) begin
        shadow_valid[fill_line[7:2]][fill_line[1:0]] <= 1'b1;
        shadow_pending[fill_line[7:2]][fill_line[1:0]] <= 1'b0;
      end
      if (invalidate) begin
        for (int s = 0; s < 64; s++) begin
          shadow_valid[s] <= '0;
        end
      end
      fill_done <= bank_enable[3] && bank_write[3];
      fill_line <= bank_address[3];
    end
    previous_key <= lk_key;
  end

  // ---------------------------------------------------------------------------
  // Figures

  final begin
    if (flushed > 0) begin
      $display("- pipeline check: %0d blends flushed by a core reset", flushed);
    end
    $display("FIGURE window_latency_edges %0d", worst);
    $display("FIGURE windows_checked %0d", windows);
    $display("FIGURE refresh_windows_checked %0d", refreshes);
    $display("FIGURE step_reads_checked %0d", steps);
    $display("FIGURE lookups_checked %0d", lookups);
    $display("FIGURE lookup_hits_checked %0d", lookup_hits);
    if (!failed) begin
      if (blends.size() > 0) begin
        $display("BENCH FAIL: window latency: %0d steps issued from edge %0d on never saw their blend write", blends.size(), blends[0].issued);
      end else if (windows == 0) begin
        $display("BENCH FAIL: window latency: no window was checked");
      end else if (lookups == 0) begin
        $display("BENCH FAIL: lookup: no lookup was checked");
      end
    end
  end

endmodule

bind obmc obmc_pipeline_check u_pipeline_check (
  .clk(clk),
  .reset(|reset),
  .issue(u_sequencer.u_walk.issue),
  .step_fetch(u_sequencer.u_walk.is_fetch),
  .step_emit(u_sequencer.u_walk.is_emit),
  .step_entry(u_sequencer.u_walk.is_tag),
  .step_row(u_sequencer.u_walk.is_buf_row),
  .entry_plane('{u_sequencer.u_walk.e[0].plane, u_sequencer.u_walk.e[1].plane}),
  .entry_word('{u_sequencer.u_walk.e[0].bl_word, u_sequencer.u_walk.e[1].bl_word}),
  .entry_banks('{u_sequencer.u_walk.e[0].enable, u_sequencer.u_walk.e[1].enable}),
  .bank_enable({u_refcache.g_bank[3].u_bank.enable, u_refcache.g_bank[2].u_bank.enable,
                u_refcache.g_bank[1].u_bank.enable, u_refcache.g_bank[0].u_bank.enable}),
  .bank_write({u_refcache.g_bank[3].u_bank.write, u_refcache.g_bank[2].u_bank.write,
               u_refcache.g_bank[1].u_bank.write, u_refcache.g_bank[0].u_bank.write}),
  .bank_address('{u_refcache.g_bank[0].u_bank.address, u_refcache.g_bank[1].u_bank.address,
                  u_refcache.g_bank[2].u_bank.address, u_refcache.g_bank[3].u_bank.address}),
  .buffer_enable({u_predbuf.g_sram[2].u_sram.enable, u_predbuf.g_sram[1].u_sram.enable,
                  u_predbuf.g_sram[0].u_sram.enable}),
  .buffer_write({u_predbuf.g_sram[2].u_sram.write, u_predbuf.g_sram[1].u_sram.write,
                 u_predbuf.g_sram[0].u_sram.write}),
  .buffer_address('{u_predbuf.g_sram[0].u_sram.address, u_predbuf.g_sram[1].u_sram.address,
                    u_predbuf.g_sram[2].u_sram.address}),
  .buffer_blend({u_predbuf.g_sram[2].blend_write, u_predbuf.g_sram[1].blend_write,
                 u_predbuf.g_sram[0].blend_write}),
  .lk_valid(lk_valid),
  .lk_key(lk_key),
  .lk_hit(lk_hit),
  .lk_way(lk_way),
  .lk_miss(lk_miss),
  .allocated(u_refcache.allocated),
  .allocated_way(u_refcache.allocated_way),
  .invalidate(u_refcache.invalidate)
);
