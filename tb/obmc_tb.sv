// Self-checking top-level testbench of obmc, driven by test case files
`timescale 1ns/1ps

module obmc_tb;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CFG_READY = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_MISS_COUNT = 12'h010;
  localparam logic [11:0] REG_AXI_ERROR_COUNT = 12'h014;
  localparam logic [11:0] REG_STRAY_COUNT = 12'h018;
  localparam logic [11:0] REG_MISMATCH_COUNT = 12'h01C;
  localparam logic [11:0] REG_BLOCK_COUNT = 12'h020;
  localparam logic [11:0] REG_AXI_ATTR = 12'h024;
  localparam logic [11:0] REG_REF_FIRST = 12'h100;
  localparam logic [11:0] REG_REF_END = 12'h1E0;
  localparam logic [31:0] ID_VALUE = 32'h4F424D43;
  localparam logic [31:0] AXI_ATTR_RESET = 32'h0000_0002;

  // Stream driver modes
  localparam int MODE_IDLE = 0;
  localparam int MODE_CASE = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_LIST = 3;

  // Sink modes
  localparam int SINK_OFF = 0;
  localparam int SINK_CHECK = 1;
  localparam int SINK_DISCARD = 2;

  // Test threads drive inputs this long after the clock edge. Verilator lets a flop take a value that
  // an initial process assigns at the flop's own edge, even with a nonblocking assignment.
  localparam real DRIVE_NS = 0.05;

  localparam logic [127:0] UNCOVERED_PATTERN = {8{16'h03A5}};

  // Clocks and resets
  real clk_period_ns = 0.889;
  real clk_high_ns = 0.445;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // Ports of the block
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [63:0] cmd_data = '0;
  logic mi_valid = 1'b0;
  logic mi_ready;
  logic [63:0] mi_data = '0;
  logic pred_valid = 1'b0;
  logic pred_ready;
  logic [127:0] pred_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [127:0] out_data;
  logic axi_arvalid;
  logic axi_arready = 1'b0;
  logic [39:0] axi_araddr;
  logic [1:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arlock;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic [3:0] axi_arqos;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [127:0] axi_rdata = '0;
  logic [1:0] axi_rid = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Single slave on the bus, so HREADY is the slave's own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  obmc dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .mi_valid(mi_valid),
    .mi_ready(mi_ready),
    .mi_data(mi_data),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_data(pred_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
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
    .axi_rlast(axi_rlast),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state

  string test_name = "smoke";
  string case_file = "";
  int seed = 1;
  bit failed = 1'b0;
  longint cycle = 0;
  longint hclk_cycle = 0;
  longint cycle_limit = 0;
  longint last_progress = 0;
  bit stall_watch = 1'b0;

  // Core reset as the block sees it, through two flops
  logic core_sync_first = 1'b0;
  logic core_in_reset = 1'b0;
  bit core_reset_seen = 1'b0;
  int stall_limit = 20000;

  // Traffic profile
  int mi_gap_pct = 0;
  int cmd_gap_pct = 0;
  int pred_gap_pct = 0;
  int out_stall_pct = 0;
  int ar_stall_pct = 0;
  int r_gap_pct = 0;
  int latency_min = 2;
  int latency_max = 4;
  int error_pct = 0;
  bit scramble = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (test %s, time %0t, clk cycle %0d)", reason, test_name, $time, cycle);
      $finish;
    end
    forever #100;
  endtask

  function automatic bit chance(input int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic int pick(input int low, input int high);
    return $urandom_range(high, low);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin : clk_generator
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.889;
    end
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(clk_high_ns) clk = 1'b1;
      #(clk_period_ns - clk_high_ns) clk = 1'b0;
    end
  end

  // hclk keeps a phase that shares no period with clk, with up to 15 ps of jitter a half period
  initial begin : hclk_generator
    #(0.7373);
    forever begin
      #(1.25 + 0.001 * ($itor(pick(0, 30)) - 15.0)) hclk = ~hclk;
    end
  end

  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Test case contents

  logic [11:0] set_address[$];
  logic [31:0] set_value[$];
  int set_end[$];
  logic [127:0] memory[logic [35:0]];
  logic [63:0] mi_records[$];
  logic [63:0] commands[$];
  logic [127:0] pred_beats[$];
  bit pred_narrow[$];
  logic [127:0] out_expected[$];
  int unit_end[$];
  int command_first_beat[$];
  int frame_starts = 0;
  int case_mismatches = 0;

  string tokens[$];

  // Width and height of each BLOCK_SIZE in luma samples
  function automatic int block_width(input logic [4:0] size);
    case (size)
      5'd0, 5'd1, 5'd16: return 4;
      5'd2, 5'd3, 5'd4, 5'd18: return 8;
      5'd5, 5'd6, 5'd7, 5'd17, 5'd20: return 16;
      5'd8, 5'd9, 5'd10, 5'd19: return 32;
      5'd11, 5'd12, 5'd13, 5'd21: return 64;
      5'd14, 5'd15: return 128;
      default: return 0;
    endcase
  endfunction

  function automatic int block_height(input logic [4:0] size);
    case (size)
      5'd0, 5'd2, 5'd17: return 4;
      5'd1, 5'd3, 5'd5, 5'd19: return 8;
      5'd4, 5'd6, 5'd8, 5'd16, 5'd21: return 16;
      5'd7, 5'd9, 5'd11, 5'd18: return 32;
      5'd10, 5'd12, 5'd14, 5'd20: return 64;
      5'd13, 5'd15: return 128;
      default: return 0;
    endcase
  endfunction

  function automatic bit is_obmc_record(input logic [63:0] record);
    if (record[63:59] > 5'd21) return 1'b0;
    if (!record[58]) return 1'b0;
    return block_width(record[63:59]) >= 8 && block_height(record[63:59]) >= 8;
  endfunction

  task automatic split_line(input string line);
    int start;
    tokens.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      byte character;
      character = (i < line.len()) ? line[i] : 8'h20;
      if (character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D) begin
        if (start >= 0) begin
          tokens.push_back(line.substr(start, i - 1));
          start = -1;
        end
      end else if (start < 0) begin
        start = i;
      end
    end
  endtask

  function automatic bit parse_hex(input string text, input int max_digits, output logic [127:0] value);
    value = '0;
    if (text.len() == 0 || text.len() > max_digits) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte character;
      logic [3:0] digit;
      character = text[i];
      if (character >= "0" && character <= "9") digit = 4'(character - "0");
      else if (character >= "a" && character <= "f") digit = 4'(character - "a" + 10);
      else if (character >= "A" && character <= "F") digit = 4'(character - "A" + 10);
      else return 1'b0;
      value = {value[123:0], digit};
    end
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string path;
    string line;
    int file;
    int line_number;
    int units;
    bit set_open;
    logic [127:0] first;
    logic [127:0] second;
    int obmc_records[$];

    path = (case_file != "") ? case_file : {"tests/cases/", name, ".case"};
    set_address.delete();
    set_value.delete();
    set_end.delete();
    memory.delete();
    mi_records.delete();
    commands.delete();
    pred_beats.delete();
    pred_narrow.delete();
    out_expected.delete();
    unit_end.delete();
    command_first_beat.delete();
    frame_starts = 0;
    case_mismatches = 0;
    units = 0;
    set_open = 1'b0;

    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("case file %s is missing", path));
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      bit good;
      line_number++;
      if (line.len() > 0 && line[0] == "#") continue;
      split_line(line);
      if (tokens.size() == 0) continue;
      good = 1'b0;
      case (tokens[0])
        "W": if (tokens.size() == 3 && parse_hex(tokens[1], 3, first) && parse_hex(tokens[2], 8, second)) begin
          set_address.push_back(first[11:0]);
          set_value.push_back(second[31:0]);
          set_open = 1'b1;
          good = 1'b1;
        end
        "G": if (tokens.size() == 1) begin
          set_end.push_back(set_address.size());
          set_open = 1'b0;
          good = 1'b1;
        end
        "M": if (tokens.size() == 3 && parse_hex(tokens[1], 10, first) && parse_hex(tokens[2], 32, second)
                 && first[3:0] == 4'd0) begin
          memory[first[39:4]] = second;
          good = 1'b1;
        end
        "I": if (tokens.size() == 2 && parse_hex(tokens[1], 16, first)) begin
          mi_records.push_back(first[63:0]);
          if (first[63:59] == 5'd31) frame_starts++;
          // Records ahead of the first frame-start record are dropped by the block
          if (frame_starts > 0 && is_obmc_record(first[63:0])) obmc_records.push_back(mi_records.size() - 1);
          good = 1'b1;
        end
        "C": if (tokens.size() == 2 && parse_hex(tokens[1], 16, first)) begin
          commands.push_back(first[63:0]);
          good = 1'b1;
        end
        "P": if (tokens.size() == 2 && parse_hex(tokens[1], 32, first)) begin
          pred_beats.push_back(first);
          good = 1'b1;
        end
        "O": if (tokens.size() == 2 && parse_hex(tokens[1], 32, first)) begin
          out_expected.push_back(first);
          good = 1'b1;
        end
        "U": if (tokens.size() == 2 && parse_hex(tokens[1], 8, first) && first == 128'(units + 1)) begin
          units++;
          unit_end.push_back(out_expected.size());
          good = 1'b1;
        end
        default: good = 1'b0;
      endcase
      if (!good) fail($sformatf("%s line %0d cannot be parsed: %s", path, line_number, line));
    end
    $fclose(file);

    if (set_open) fail($sformatf("%s: the last W lines have no G", path));
    if (set_end.size() != frame_starts) begin
      fail($sformatf("%s: %0d configuration sets for %0d frame-start records", path, set_end.size(), frame_starts));
    end
    if (commands.size() == 0) fail($sformatf("%s holds no command", path));

    // Beat layout of every command, and its pairing with the records
    begin
      int beat;
      beat = 0;
      foreach (commands[index]) begin
        logic [63:0] command;
        int width;
        int height;
        int unit_width;
        int unit_height;
        int unit_count;
        command = commands[index];
        width = block_width(command[63:59]);
        height = block_height(command[63:59]);
        if (width == 0) fail($sformatf("%s: command %0d has size %0d", path, index, command[63:59]));
        unit_width = (width < 64) ? width : 64;
        unit_height = (height < 64) ? height : 64;
        unit_count = (width / unit_width) * (height / unit_height);
        command_first_beat.push_back(beat);
        for (int unit = 0; unit < unit_count; unit++) begin
          for (int row = 0; row < unit_height; row++) begin
            for (int column = 0; column < (unit_width + 7) / 8; column++) begin
              pred_narrow.push_back(1'b0);
            end
          end
          for (int row = 0; row < unit_height; row++) begin
            for (int column = 0; column < (unit_width + 15) / 16; column++) begin
              pred_narrow.push_back(unit_width == 8);
            end
          end
        end
        beat = pred_narrow.size();
        if (index >= obmc_records.size()) begin
          fail($sformatf("%s: command %0d has no OBMC block record to pair with", path, index));
        end
        if (command[63:59] != mi_records[obmc_records[index]][63:59]
            || command[20:0] != mi_records[obmc_records[index]][20:0]) begin
          case_mismatches++;
        end
      end
    end
    if (pred_beats.size() != pred_narrow.size() || out_expected.size() != pred_narrow.size()) begin
      fail($sformatf("%s: %0d P and %0d O lines, but the commands make %0d beats", path,
                     pred_beats.size(), out_expected.size(), pred_narrow.size()));
    end
    $display("case %s: %0d sets, %0d memory words, %0d records, %0d commands, %0d beats, %0d units, %0d mismatches",
             path, set_end.size(), memory.size(), mi_records.size(), commands.size(), out_expected.size(),
             unit_end.size(), case_mismatches);
  endtask

  // ---------------------------------------------------------------------------
  // Configuration set model

  logic [31:0] shadow[logic [11:0]];
  logic [31:0] shadow_start[logic [11:0]];

  // Legal read regions and attributes of every set released so far
  logic [39:0] region_base[$];
  logic [39:0] region_stride[$];
  int region_rows[$];
  int region_lines[$];
  logic [10:0] attr_allowed[$];

  function automatic bit is_set_register(input logic [11:0] address);
    if (address == REG_AXI_ATTR) return 1'b1;
    return address >= REG_REF_FIRST && address < REG_REF_END && address[1:0] == 2'd0;
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    if (address == REG_CTRL || address == REG_CFG_READY) return 32'h0000_0001;
    if (address == REG_AXI_ATTR) return 32'h0000_0F7F;
    if (address >= REG_REF_FIRST && address < REG_REF_END) begin
      case (address[4:0])
        5'h00, 5'h08, 5'h10: return 32'hFFFF_FFC0;
        5'h04, 5'h0C, 5'h14: return 32'h0000_00FF;
        5'h18: return 32'hFFC0_FFC0;
        5'h1C: return 32'h3FFF_3FFF;
        default: return 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    if (address == REG_ID) return ID_VALUE;
    if (address == REG_AXI_ATTR) return AXI_ATTR_RESET;
    return 32'h0;
  endfunction

  function automatic logic [31:0] shadow_read(input logic [11:0] address);
    if (shadow.exists(address)) return shadow[address] & register_mask(address);
    return reset_value(address);
  endfunction

  task automatic add_region(input logic [39:0] base, input logic [39:0] stride, input int rows, input int width);
    region_base.push_back(base);
    region_stride.push_back(stride);
    region_rows.push_back(rows);
    region_lines.push_back((width + 31) / 32);
  endtask

  // Called at each release of a set: the regions that the core may read from now on
  task automatic snapshot_set();
    logic [31:0] register;
    logic [10:0] attr;
    register = shadow_read(REG_AXI_ATTR);
    attr = {register[11:8], register[6:4], register[3:0]};
    if (!(attr inside {attr_allowed})) attr_allowed.push_back(attr);
    for (int reference = 1; reference <= 7; reference++) begin
      logic [11:0] offset;
      logic [31:0] stride;
      logic [31:0] size;
      int width;
      int height;
      bit used;
      offset = 12'(REG_REF_FIRST + 32 * (reference - 1));
      used = 1'b0;
      for (int word = 0; word < 8; word++) begin
        if (shadow.exists(12'(offset + 4 * word))) used = 1'b1;
      end
      if (used) begin
        stride = shadow_read(12'(offset + 12'h18));
        size = shadow_read(12'(offset + 12'h1C));
        width = int'(size[13:0]) + 1;
        height = int'(size[29:16]) + 1;
        add_region({shadow_read(12'(offset + 12'h04))[7:0], shadow_read(offset)[31:6], 6'd0},
                   {24'd0, stride[15:6], 6'd0}, height, width);
        add_region({shadow_read(12'(offset + 12'h0C))[7:0], shadow_read(12'(offset + 12'h08))[31:6], 6'd0},
                   {24'd0, stride[31:22], 6'd0}, (height + 1) / 2, (width + 1) / 2);
        add_region({shadow_read(12'(offset + 12'h14))[7:0], shadow_read(12'(offset + 12'h10))[31:6], 6'd0},
                   {24'd0, stride[31:22], 6'd0}, (height + 1) / 2, (width + 1) / 2);
      end
    end
  endtask

  function automatic bit address_legal(input logic [39:0] address);
    foreach (region_base[index]) begin
      logic [39:0] offset;
      longint row;
      longint rest;
      offset = address - region_base[index];
      if (region_stride[index] == 0) begin
        row = 0;
        rest = longint'(offset);
      end else begin
        row = longint'(offset) / longint'(region_stride[index]);
        rest = longint'(offset) - row * longint'(region_stride[index]);
      end
      if (row < region_rows[index] && rest % 64 == 0 && rest / 64 < region_lines[index]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  bit ahb_busy = 1'b0;
  bit ahb_reset_seen = 1'b0;
  int ahb_transfers = 0;

  always @(posedge hclk) begin
    if (ahb_reset_seen && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("AHB slave answered HREADYOUT=%b HRESP=%b (hresetn=%b)", ahb_hreadyout, ahb_hresp, hresetn));
    end
    if (!hresetn) ahb_reset_seen = 1'b1;
  end

  task automatic ahb_lock();
    while (ahb_busy) @(posedge hclk);
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_unlock();
    ahb_busy = 1'b0;
  endtask

  // One transfer, or a write followed without a gap by a read of the same address
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input bit read_after, output logic [31:0] read_data);
    ahb_lock();
    @(posedge hclk);
    ahb_hsel <= #DRIVE_NS 1'b1;
    ahb_htrans <= #DRIVE_NS 2'b10;
    ahb_haddr <= #DRIVE_NS address;
    ahb_hwrite <= #DRIVE_NS write;
    ahb_hsize <= #DRIVE_NS size;
    @(posedge hclk);
    if (read_after) begin
      ahb_htrans <= #DRIVE_NS 2'b10;
      ahb_hwrite <= #DRIVE_NS 1'b0;
      ahb_hsize <= #DRIVE_NS 3'd2;
    end else begin
      ahb_hsel <= #DRIVE_NS 1'b0;
      ahb_htrans <= #DRIVE_NS 2'b00;
      ahb_hwrite <= #DRIVE_NS 1'b0;
      ahb_hsize <= #DRIVE_NS 3'd2;
    end
    ahb_hwdata <= #DRIVE_NS write ? data : 32'h0;
    @(posedge hclk);
    read_data = ahb_hrdata;
    if (read_after) begin
      ahb_hsel <= #DRIVE_NS 1'b0;
      ahb_htrans <= #DRIVE_NS 2'b00;
      ahb_hwdata <= #DRIVE_NS 32'h0;
      @(posedge hclk);
      read_data = ahb_hrdata;
    end
    ahb_transfers++;
    ahb_unlock();
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, 3'd2, 1'b0, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, 3'd2, 1'b0, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  // Polls until the register shows the value under the mask
  task automatic poll_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input int limit, input string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    ahb_read(address, data);
    while ((data & mask) !== expected) begin
      tries++;
      if (tries > limit) begin
        fail($sformatf("%s: register 0x%03h reads 0x%08h after %0d reads, expected 0x%08h under mask 0x%08h",
                       what, address, data, tries, expected, mask));
      end
      ahb_read(address, data);
    end
  endtask

  task automatic write_set_register(input logic [11:0] address, input logic [31:0] data);
    ahb_write(address, data);
    shadow[address] = data;
  endtask

  // ---------------------------------------------------------------------------
  // Configuration programmer: one W/G set after another, each once CFG_READY reads 0

  int program_next = 0;
  bit program_pause = 1'b0;
  bit program_paused = 1'b0;
  bit program_restore = 1'b0;
  bit program_enable = 1'b0;

  initial begin : programmer
    logic [31:0] data;
    forever begin
      while (!(program_enable && program_next < set_end.size())) @(posedge hclk);
      ahb_read(REG_CFG_READY, data);
      if (data[0]) begin
        repeat (4) @(posedge hclk);
        continue;
      end
      if (program_pause) begin
        program_paused = 1'b1;
        while (program_pause) @(posedge hclk);
        program_paused = 1'b0;
        continue;
      end
      if (!program_enable || program_next >= set_end.size()) continue;
      if (program_restore) begin
        logic [11:0] address;
        program_restore = 1'b0;
        if (shadow.first(address)) begin
          do begin
            ahb_write(address, shadow[address]);
          end while (shadow.next(address));
        end
      end
      for (int index = (program_next == 0) ? 0 : set_end[program_next - 1]; index < set_end[program_next]; index++) begin
        write_set_register(set_address[index], set_value[index]);
      end
      snapshot_set();
      ahb_write(REG_CFG_READY, 32'h1);
      program_next++;
    end
  end

  // Stops the programmer at a point where CFG_READY reads 0, so no copy is under way
  task automatic pause_programmer();
    logic [31:0] data;
    longint start;
    program_pause = 1'b1;
    stall_watch = 1'b0;
    start = hclk_cycle;
    forever begin
      if (program_paused) break;
      if (hclk_cycle - start > 8000) begin
        fail($sformatf("CFG_READY stays 1 with set %0d of %0d written, so the configuration programmer cannot pause",
                       program_next, set_end.size()));
      end
      if (program_next >= set_end.size() || !program_enable) begin
        ahb_read(REG_CFG_READY, data);
        if (!data[0]) break;
      end
      repeat (4) @(posedge hclk);
    end
  endtask

  task automatic resume_programmer();
    program_pause = 1'b0;
    last_progress = cycle;
    stall_watch = sink_mode == SINK_CHECK && out_count < out_expected.size();
  endtask

  // ---------------------------------------------------------------------------
  // Output sink

  int sink_mode = SINK_OFF;
  int out_count = 0;
  int unit_seen = 0;
  longint unit_time[$];
  bit sink_restart = 1'b0;

  function automatic int command_of_beat(input int beat);
    int low;
    int high;
    low = 0;
    high = command_first_beat.size() - 1;
    while (low < high) begin
      int middle;
      middle = (low + high + 1) / 2;
      if (command_first_beat[middle] <= beat) low = middle;
      else high = middle - 1;
    end
    return low;
  endfunction

  always @(posedge clk) begin : out_sink
    if (sink_restart) begin
      sink_restart = 1'b0;
      out_count = 0;
      unit_seen = 0;
      unit_time.delete();
    end
    if (core_reset_seen && out_valid && out_ready) begin
      last_progress = cycle;
      if (sink_mode == SINK_CHECK) begin
        if (out_count >= out_expected.size()) begin
          fail($sformatf("output beat %0d is beyond the %0d beats of the case: %032h", out_count,
                         out_expected.size(), out_data));
        end
        if (out_data !== out_expected[out_count]) begin
          int command;
          command = command_of_beat(out_count);
          fail($sformatf("output beat %0d (command %0d, its beat %0d) is %032h, expected %032h", out_count,
                         command, out_count - command_first_beat[command], out_data, out_expected[out_count]));
        end
        out_count++;
        if (unit_seen < unit_end.size() && out_count == unit_end[unit_seen]) begin
          unit_time.push_back(cycle);
          unit_seen++;
        end
      end else if (sink_mode == SINK_OFF) begin
        fail($sformatf("output beat taken while no output is expected: %032h", out_data));
      end
    end
    out_ready <= core_reset_seen && (sink_mode != SINK_OFF || chance(50)) && !chance(out_stall_pct);
  end

  // ---------------------------------------------------------------------------
  // Stream drivers

  int mi_mode = MODE_IDLE;
  int cmd_mode = MODE_IDLE;
  int pred_mode = MODE_IDLE;
  int mi_sent = 0;
  int cmd_sent = 0;
  int pred_sent = 0;
  bit mi_filler = 1'b0;
  bit mi_restart = 1'b0;
  bit cmd_restart = 1'b0;
  bit pred_restart = 1'b0;
  logic [63:0] mi_list[$];
  int pred_hold_at = -1;
  longint pred_hold_start = 0;

  always @(posedge clk) begin : mi_driver
    if (mi_valid && mi_ready) begin
      last_progress = cycle;
      if (mi_mode == MODE_CASE && !mi_filler) mi_sent++;
      if (mi_mode == MODE_LIST && !mi_filler && mi_list.size() > 0) void'(mi_list.pop_front());
    end
    if (mi_restart || !(mi_valid && !mi_ready)) begin
      mi_restart = 1'b0;
      mi_valid <= 1'b0;
      mi_filler = 1'b0;
      if (chance(mi_gap_pct)) begin
        mi_valid <= 1'b0;
      end else if (mi_mode == MODE_CASE && mi_sent < mi_records.size()) begin
        logic [63:0] record;
        record = mi_records[mi_sent];
        if (scramble && chance(3)) begin
          record = {5'(pick(22, 29)), 27'($urandom), 32'($urandom)};
          mi_filler = 1'b1;
        end else if (scramble && record[63:59] <= 5'd21 && record[57:55] == 3'd0) begin
          record[54:21] = {2'($urandom), 32'($urandom)};
        end
        mi_valid <= 1'b1;
        mi_data <= record;
      end else if (mi_mode == MODE_LIST && mi_list.size() > 0) begin
        mi_valid <= 1'b1;
        mi_data <= mi_list[0];
      end else if (mi_mode == MODE_RANDOM) begin
        mi_valid <= chance(85);
        mi_data <= {32'($urandom), 32'($urandom)};
      end
    end
  end

  always @(posedge clk) begin : cmd_driver
    if (cmd_valid && cmd_ready) begin
      last_progress = cycle;
      if (cmd_mode == MODE_CASE) cmd_sent++;
    end
    if (cmd_restart || !(cmd_valid && !cmd_ready)) begin
      cmd_restart = 1'b0;
      cmd_valid <= 1'b0;
      if (chance(cmd_gap_pct)) begin
        cmd_valid <= 1'b0;
      end else if (cmd_mode == MODE_CASE && cmd_sent < commands.size()) begin
        logic [63:0] command;
        command = commands[cmd_sent];
        if (scramble) command[58:21] = {6'($urandom), 32'($urandom)};
        cmd_valid <= 1'b1;
        cmd_data <= command;
      end else if (cmd_mode == MODE_RANDOM) begin
        cmd_valid <= chance(85);
        cmd_data <= {32'($urandom), 32'($urandom)};
      end
    end
  end

  always @(posedge clk) begin : pred_driver
    if (pred_valid && pred_ready) begin
      last_progress = cycle;
      if (pred_mode == MODE_CASE) begin
        if (pred_sent == pred_hold_at) pred_hold_start = cycle;
        pred_sent++;
      end
    end
    if (pred_restart || !(pred_valid && !pred_ready)) begin
      pred_restart = 1'b0;
      pred_valid <= 1'b0;
      if (chance(pred_gap_pct)) begin
        pred_valid <= 1'b0;
      end else if (pred_mode == MODE_CASE && pred_sent < pred_beats.size()
                   && !(pred_sent == pred_hold_at && out_count < pred_hold_at)) begin
        logic [127:0] beat;
        beat = pred_beats[pred_sent];
        if (scramble) begin
          for (int sample = 0; sample < 8; sample++) begin
            beat[16 * sample + 10 +: 6] = 6'($urandom);
            if (pred_narrow[pred_sent] && sample >= 4) beat[16 * sample +: 16] = 16'($urandom);
          end
        end
        pred_valid <= 1'b1;
        pred_data <= beat;
      end else if (pred_mode == MODE_RANDOM) begin
        pred_valid <= chance(85);
        pred_data <= {4{32'($urandom)}};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4 read slave

  bit read_busy[4] = '{default: 1'b0};
  logic [39:0] read_address[4] = '{default: '0};
  int read_beat[4] = '{default: 0};
  longint read_due[4] = '{default: 0};
  int ar_count = 0;
  int beat_errors = 0;
  int beat_strays = 0;
  int stray_request = 0;
  bit stray_presented = 1'b0;
  bit axi_check_address = 1'b1;
  int axi_accept = 1;
  int uncovered_reads = 0;
  bit halted_seen = 1'b0;

  // Lines of a case that fits the cache in its own order are read once each
  bit lines_once = 1'b0;
  bit line_read[logic [39:0]];

  function automatic int reads_outstanding();
    int count;
    count = 0;
    for (int id = 0; id < 4; id++) count += read_busy[id] ? 1 : 0;
    return count;
  endfunction

  always @(posedge clk) begin : axi_slave
    int candidates[$];
    int chosen;

    // Address handshake
    if (core_reset_seen && axi_arvalid && axi_arready) begin
      last_progress = cycle;
      if (axi_arlen !== 8'd3 || axi_arsize !== 3'd4 || axi_arburst !== 2'd1 || axi_arlock !== 1'b0) begin
        fail($sformatf("AR with len %0d, size %0d, burst %0d, lock %0d", axi_arlen, axi_arsize, axi_arburst, axi_arlock));
      end
      if (axi_araddr[5:0] !== 6'd0) fail($sformatf("AR address %010h is not 64-byte aligned", axi_araddr));
      if (read_busy[axi_arid]) fail($sformatf("AR with ID %0d while a read of that ID is outstanding", axi_arid));
      if (reads_outstanding() >= 4) fail("a fifth read outstanding");
      if (halted_seen) fail($sformatf("AR at %010h after STATUS.halted read 1", axi_araddr));
      if (!({axi_arqos, axi_arprot, axi_arcache} inside {attr_allowed})) begin
        fail($sformatf("AR attributes qos %0h prot %0h cache %0h match no AXI_ATTR that was set", axi_arqos,
                       axi_arprot, axi_arcache));
      end
      if (axi_check_address && !address_legal(axi_araddr)) begin
        fail($sformatf("AR address %010h (ID %0d) lies outside every reference frame of the configuration",
                       axi_araddr, axi_arid));
      end
      if (lines_once) begin
        if (line_read.exists(axi_araddr)) begin
          fail($sformatf("line %010h read a second time, although the round-robin order keeps it until its last use",
                         axi_araddr));
        end
        line_read[axi_araddr] = 1'b1;
      end
      read_busy[axi_arid] = 1'b1;
      read_address[axi_arid] = axi_araddr;
      read_beat[axi_arid] = 0;
      read_due[axi_arid] = cycle + longint'(pick(latency_min, latency_max));
      ar_count++;
    end

    // Data handshake
    if (axi_rvalid && axi_rready) begin
      last_progress = cycle;
      if (stray_presented) begin
        stray_presented = 1'b0;
        beat_strays++;
      end else begin
        if (axi_rresp != 2'd0) beat_errors++;
        read_beat[axi_rid]++;
        if (read_beat[axi_rid] == 4) read_busy[axi_rid] = 1'b0;
        else read_due[axi_rid] = cycle + ((pick(0, 3) == 0) ? longint'(pick(1, 6)) : 0);
      end
    end

    // Next beat: any ID whose data is due, picked at random so that IDs interleave
    if (!(axi_rvalid && !axi_rready)) begin
      axi_rvalid <= 1'b0;
      candidates.delete();
      for (int id = 0; id < 4; id++) begin
        if (read_busy[id] && read_due[id] <= cycle) candidates.push_back(id);
      end
      if (stray_request > 0 && reads_outstanding() < 4) begin
        for (int id = 0; id < 4; id++) begin
          if (!read_busy[id] && !stray_presented) begin
            stray_presented = 1'b1;
            stray_request--;
            axi_rvalid <= 1'b1;
            axi_rid <= 2'(id);
            axi_rdata <= {4{32'($urandom)}};
            axi_rresp <= 2'd0;
            axi_rlast <= 1'b1;
          end
        end
      end else if (candidates.size() > 0 && !chance(r_gap_pct)) begin
        logic [35:0] word;
        chosen = candidates[pick(0, candidates.size() - 1)];
        word = read_address[chosen][39:4] + 36'(read_beat[chosen]);
        axi_rvalid <= 1'b1;
        axi_rid <= 2'(chosen);
        axi_rlast <= read_beat[chosen] == 3;
        axi_rresp <= (error_pct > 0 && (chance(error_pct) || beat_errors == 0)) ? 2'(pick(2, 3)) : 2'd0;
        if (memory.exists(word)) begin
          axi_rdata <= memory[word];
        end else begin
          axi_rdata <= UNCOVERED_PATTERN;
          if (uncovered_reads < 4) $display("note: read of %010h, which no M line covers", {word, 4'd0});
          uncovered_reads++;
        end
      end
    end

    // A stray beat goes out while no read can start, so that its ID stays free
    axi_arready <= core_reset_seen && (axi_accept != 0) && !stray_presented && stray_request == 0 && !chance(ar_stall_pct);
  end

  // ---------------------------------------------------------------------------
  // Reset mirror and port rules

  bit ar_waiting = 1'b0;
  logic [39:0] ar_held_address = '0;
  logic [1:0] ar_held_id = '0;
  bit out_waiting = 1'b0;
  logic [127:0] out_held_data = '0;

  always @(posedge clk) begin : port_rules
    if (core_in_reset) begin
      core_reset_seen = 1'b1;
      if (cmd_ready || mi_ready || pred_ready || out_valid || axi_arvalid || axi_rready) begin
        fail($sformatf("core reset in effect, but cmd_ready %b mi_ready %b pred_ready %b out_valid %b arvalid %b rready %b",
                       cmd_ready, mi_ready, pred_ready, out_valid, axi_arvalid, axi_rready));
      end
    end else if (core_reset_seen) begin
      if (ar_waiting && (!axi_arvalid || axi_araddr !== ar_held_address || axi_arid !== ar_held_id)) begin
        fail($sformatf("ARVALID dropped or AR changed before ARREADY (held %010h ID %0d)", ar_held_address, ar_held_id));
      end
      if (out_waiting && (!out_valid || out_data !== out_held_data)) begin
        fail("out_valid dropped or out_data changed before out_ready");
      end
    end
    ar_waiting = core_reset_seen && axi_arvalid && !axi_arready;
    ar_held_address = axi_araddr;
    ar_held_id = axi_arid;
    out_waiting = core_reset_seen && out_valid && !out_ready;
    out_held_data = out_data;
    core_sync_first <= !rst_n;
    core_in_reset <= core_sync_first;
  end

  // ---------------------------------------------------------------------------
  // Reset sequences

  int blocks_expected = 0;
  int mismatches_expected = 0;
  bit counters_known = 1'b0;

  // The core reset takes hold at the second clk edge that samples rst_n low
  task automatic core_reset(input int length);
    @(posedge clk);
    rst_n <= #DRIVE_NS 1'b0;
    repeat (length) @(posedge clk);
    rst_n <= #DRIVE_NS 1'b1;
    ar_count = 0;
    beat_errors = 0;
    beat_strays = 0;
    blocks_expected = 0;
    mismatches_expected = 0;
    counters_known = 1'b1;
    repeat (2) @(posedge clk);
  endtask

  task automatic slave_reset(input int length);
    @(posedge hclk);
    hresetn <= #DRIVE_NS 1'b0;
    repeat (length) @(posedge hclk);
    hresetn <= #DRIVE_NS 1'b1;
    @(posedge hclk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    repeat (8) @(posedge clk);
    fork
      begin
        @(posedge hclk);
        hresetn <= #DRIVE_NS 1'b1;
        @(posedge hclk);
      end
      begin
        @(posedge clk);
        rst_n <= #DRIVE_NS 1'b1;
        repeat (2) @(posedge clk);
      end
    join
    counters_known = 1'b1;
    shadow.delete();
    repeat (4) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Case traffic

  task automatic start_case(input bit restore);
    logic [31:0] data;
    if (restore) begin
      shadow = shadow_start;
      program_restore = 1'b1;
    end else begin
      shadow_start = shadow;
    end
    program_next = 0;
    program_enable = 1'b1;
    mi_sent = 0;
    cmd_sent = 0;
    pred_sent = 0;
    mi_mode = MODE_CASE;
    cmd_mode = MODE_CASE;
    pred_mode = MODE_CASE;
    mi_restart = 1'b1;
    cmd_restart = 1'b1;
    pred_restart = 1'b1;
    sink_restart = 1'b1;
    sink_mode = SINK_CHECK;
    last_progress = cycle;
    stall_watch = 1'b1;
  endtask

  // Output complete, every input taken, AXI idle, then the counters over AHB
  task automatic finish_case(input string what);
    longint start;
    while (!(out_count == out_expected.size() && !sink_restart)) @(posedge clk);
    stall_watch = 1'b0;
    start = cycle;
    while (mi_sent < mi_records.size() || cmd_sent < commands.size() || pred_sent < pred_beats.size()
           || reads_outstanding() > 0 || stray_request > 0 || stray_presented || program_next < set_end.size()) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%s: output complete, but %0d of %0d records, %0d of %0d commands, %0d of %0d beats taken, %0d reads open, set %0d of %0d",
                       what, mi_sent, mi_records.size(), cmd_sent, commands.size(), pred_sent, pred_beats.size(),
                       reads_outstanding(), program_next, set_end.size()));
      end
    end
    stall_watch = 1'b0;
    blocks_expected += commands.size();
    mismatches_expected += case_mismatches;
    check_status(what);
    mi_mode = MODE_IDLE;
    cmd_mode = MODE_IDLE;
    pred_mode = MODE_IDLE;
    sink_mode = SINK_OFF;
    $display("%s: %0d beats exact, %0d lines read, %0d error beats, %0d stray beats, clk cycle %0d",
             what, out_count, ar_count, beat_errors, beat_strays, cycle);
  endtask

  task automatic check_status(input string what);
    logic [31:0] status;
    if (!counters_known) return;
    status = {28'd0, beat_strays > 0, mismatches_expected > 0, beat_errors > 0, 1'b0};
    poll_register(REG_MISS_COUNT, 32'hFFFF_FFFF, 32'(ar_count), 100, {what, ", MISS_COUNT"});
    poll_register(REG_AXI_ERROR_COUNT, 32'hFFFF_FFFF, 32'(beat_errors), 100, {what, ", AXI_ERROR_COUNT"});
    poll_register(REG_STRAY_COUNT, 32'hFFFF_FFFF, 32'(beat_strays), 100, {what, ", STRAY_COUNT"});
    poll_register(REG_MISMATCH_COUNT, 32'hFFFF_FFFF, 32'(mismatches_expected), 100, {what, ", MISMATCH_COUNT"});
    poll_register(REG_BLOCK_COUNT, 32'hFFFF_FFFF, 32'(blocks_expected), 100, {what, ", BLOCK_COUNT"});
    poll_register(REG_STATUS, 32'hFFFF_FFFF, status, 100, {what, ", STATUS"});
  endtask

  // ---------------------------------------------------------------------------
  // Traffic profiles

  task automatic profile_light();
    mi_gap_pct = 3;
    cmd_gap_pct = 3;
    pred_gap_pct = 2;
    out_stall_pct = 3;
    ar_stall_pct = 10;
    r_gap_pct = 5;
    latency_min = 8;
    latency_max = 24;
    error_pct = 0;
    scramble = 1'b0;
  endtask

  task automatic profile_stress();
    mi_gap_pct = 30;
    cmd_gap_pct = 40;
    pred_gap_pct = 25;
    out_stall_pct = 35;
    ar_stall_pct = 40;
    r_gap_pct = 25;
    latency_min = 2;
    latency_max = 60;
    error_pct = 0;
    scramble = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic test_case(input string name);
    load_case(name);
    cycle_limit = cycle + 200000 + 60 * longint'(out_expected.size());
    power_up();
    start_case(1'b0);
    finish_case(name);
  endtask

  // Sustained units, the last one held back until the pipe is empty to give the lone latency
  task automatic test_workload();
    logic [31:0] misses_after_first;
    logic [31:0] misses_at_end;
    int units;
    real mean;
    profile_light();
    load_case("workload");
    units = unit_end.size();
    if (units < 3) fail($sformatf("workload case has %0d units, at least 3 are needed", units));
    for (int unit = 0; unit < units; unit++) begin
      int beats;
      beats = unit_end[unit] - ((unit == 0) ? 0 : unit_end[unit - 1]);
      if (beats != 768) $display("note: workload unit %0d has %0d beats, not 768", unit, beats);
    end
    cycle_limit = cycle + 200000 + 60 * longint'(out_expected.size());
    power_up();
    pred_hold_at = unit_end[units - 2];
    start_case(1'b0);

    while (!(unit_seen >= 1)) @(posedge clk);
    repeat (60) @(posedge hclk);
    ahb_read(REG_MISS_COUNT, misses_after_first);

    finish_case("workload");
    ahb_read(REG_MISS_COUNT, misses_at_end);
    if (misses_at_end != misses_after_first) begin
      fail($sformatf("MISS_COUNT went from %0d after the first unit to %0d", misses_after_first, misses_at_end));
    end
    mean = $itor(unit_time[units - 2] - unit_time[0]) / $itor(units - 2);
    $display("FIGURE obmc64_cycles %0.1f", mean);
    $display("FIGURE obmc64_lone_cycles %0d", unit_time[units - 1] - pred_hold_start);
    $display("workload: %0d units, %0d misses, all after the first unit resident", units, misses_at_end);
    pred_hold_at = -1;
  endtask

  task automatic test_axi_stress();
    string name;
    profile_stress();
    error_pct = 12;
    if (!$value$plusargs("case=%s", name)) name = "sizes";
    load_case(name);
    cycle_limit = cycle + 200000 + 80 * longint'(out_expected.size());
    power_up();
    start_case(1'b0);
    fork
      begin
        while (!(out_count > out_expected.size() / 4)) @(posedge clk);
        stray_request += 1;
        while (!(out_count > out_expected.size() / 2)) @(posedge clk);
        stray_request += 2;
      end
    join_none
    finish_case("axi stress");
    if (beat_errors == 0 || beat_strays == 0) fail("the run injected no error response or no stray beat");
    poll_register(REG_STATUS, 32'h0000_000A, 32'h0000_000A, 10, "STATUS.axi_error and STATUS.stray");
  endtask

  // Every cache set cycled through its four ways, after a fresh power-up
  task automatic test_thrash();
    profile_stress();
    load_case("thrash");
    cycle_limit = cycle + 200000 + 60 * longint'(out_expected.size());
    power_up();
    ar_count = 0;
    beat_errors = 0;
    beat_strays = 0;
    blocks_expected = 0;
    mismatches_expected = 0;
    region_base.delete();
    region_stride.delete();
    region_rows.delete();
    region_lines.delete();
    attr_allowed.delete();
    line_read.delete();
    lines_once = 1'b1;
    start_case(1'b0);
    finish_case("thrash");
    lines_once = 1'b0;
  endtask

  // Random traffic into a block whose set is random, with no read let through
  task automatic scramble_state(input int length, input bit registers);
    axi_accept = 0;
    counters_known = 1'b0;
    mi_mode = MODE_RANDOM;
    cmd_mode = MODE_RANDOM;
    pred_mode = MODE_RANDOM;
    sink_mode = SINK_DISCARD;
    if (registers) begin
      for (int index = 0; index < 24; index++) begin
        logic [11:0] address;
        address = (pick(0, 3) == 0) ? REG_AXI_ATTR : 12'(REG_REF_FIRST + 4 * pick(0, 55));
        if (pick(0, 7) == 0) address = REG_CTRL;
        ahb_write(address, $urandom);
      end
    end
    repeat (length) @(posedge clk);
  endtask

  task automatic expect_registers_reset(input string what);
    for (int address = 12'h004; address < 12'h200; address += 4) begin
      if (address >= 12'h00C && address <= 12'h020) continue;
      if (address > 12'h024 && address < 12'h100) continue;
      expect_register(12'(address), reset_value(12'(address)), what);
    end
  endtask

  task automatic wait_output_share(input int percent);
    int target;
    target = out_expected.size() * percent / 100;
    while (out_count < target) @(posedge clk);
  endtask

  task automatic restart_streams_on_case();
    mi_sent = 0;
    cmd_sent = 0;
    pred_sent = 0;
    mi_mode = MODE_CASE;
    cmd_mode = MODE_CASE;
    pred_mode = MODE_CASE;
    mi_restart = 1'b1;
    cmd_restart = 1'b1;
    pred_restart = 1'b1;
  endtask

  // Each reset alone in mid-traffic, the core one behind a halt, and a stray beat after the core reset
  task automatic test_reset_traffic();
    profile_stress();
    load_case("smoke");
    cycle_limit = cycle + 400000 + 200 * longint'(out_expected.size());
    power_up();
    start_case(1'b0);

    wait_output_share(pick(15, 50));
    pause_programmer();
    ahb_write(REG_CTRL, 32'h1);
    poll_register(REG_STATUS, 32'h1, 32'h1, 2000, "STATUS.halted after CTRL.halt");
    if (reads_outstanding() != 0) fail($sformatf("STATUS.halted reads 1 with %0d reads outstanding", reads_outstanding()));
    halted_seen = 1'b1;
    stall_watch = 1'b0;
    $display("reset traffic: core halted at output beat %0d of %0d, clk cycle %0d", out_count, out_expected.size(), cycle);
    repeat (pick(0, 40)) @(posedge clk);
    fork
      begin
        @(posedge clk);
        #(clk_period_ns * 0.3);
        rst_n = 1'b0;
        halted_seen = 1'b0;
        repeat (pick(4, 12)) @(posedge clk);
        #(clk_period_ns * 0.6);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge clk);
        sink_mode = SINK_OFF;
        restart_streams_on_case();
        sink_restart = 1'b1;
      end
    join
    ar_count = 0;
    beat_errors = 0;
    beat_strays = 0;
    blocks_expected = 0;
    mismatches_expected = 0;
    repeat (2) @(posedge clk);
    sink_mode = SINK_CHECK;
    ahb_write(REG_CTRL, 32'h0);
    stray_request += 1;
    shadow = shadow_start;
    program_restore = 1'b1;
    program_next = 0;
    last_progress = cycle;
    stall_watch = 1'b1;
    resume_programmer();

    wait_output_share(pick(15, 50));
    pause_programmer();
    $display("reset traffic: register slave reset at output beat %0d, clk cycle %0d", out_count, cycle);
    slave_reset(pick(2, 6));
    expect_registers_reset("after hresetn in mid-traffic");
    program_restore = 1'b1;
    resume_programmer();
    finish_case("reset traffic");
  endtask

  // Minimum lengths, random start states, and transfers at the edges of each reset
  task automatic test_reset_min();
    logic [31:0] data;
    profile_stress();
    scramble = 1'b0;
    load_case("smoke");
    cycle_limit = cycle + 400000 + 300 * longint'(out_expected.size());
    power_up();

    // Both resets together at minimum length from a random state
    scramble_state(pick(200, 1000), 1'b1);
    fork
      begin
        @(posedge clk);
        rst_n <= #DRIVE_NS 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= #DRIVE_NS 1'b1;
      end
      begin
        @(posedge hclk);
        hresetn <= #DRIVE_NS 1'b0;
        repeat (2) @(posedge hclk);
        hresetn <= #DRIVE_NS 1'b1;
        @(posedge hclk);
      end
      begin
        repeat (4) @(posedge clk);
        sink_mode = SINK_OFF;
        mi_mode = MODE_IDLE;
        cmd_mode = MODE_IDLE;
        pred_mode = MODE_IDLE;
        mi_restart = 1'b1;
        cmd_restart = 1'b1;
        pred_restart = 1'b1;
      end
    join
    repeat (2) @(posedge clk);
    ar_count = 0;
    beat_errors = 0;
    beat_strays = 0;
    blocks_expected = 0;
    mismatches_expected = 0;
    counters_known = 1'b1;
    axi_accept = 1;
    shadow.delete();
    mi_mode = MODE_IDLE;
    cmd_mode = MODE_IDLE;
    pred_mode = MODE_IDLE;
    expect_registers_reset("after both resets at minimum length");
    check_status("after both resets at minimum length");
    start_case(1'b0);
    finish_case("after both resets");

    // Core reset alone at minimum length, random streams offered into its first cycle
    scramble_state(pick(100, 600), 1'b0);
    fork
      begin
        @(posedge clk);
        rst_n <= #DRIVE_NS 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= #DRIVE_NS 1'b1;
      end
      begin
        repeat (4) @(posedge clk);
        sink_mode = SINK_OFF;
        restart_streams_on_case();
        sink_restart = 1'b1;
      end
    join
    ar_count = 0;
    beat_errors = 0;
    beat_strays = 0;
    blocks_expected = 0;
    mismatches_expected = 0;
    counters_known = 1'b1;
    axi_accept = 1;
    repeat (2) @(posedge clk);
    sink_mode = SINK_CHECK;
    shadow = shadow_start;
    program_restore = 1'b1;
    program_next = 0;
    last_progress = cycle;
    stall_watch = 1'b1;
    finish_case("after the core reset alone");

    // Register slave reset alone at minimum length, with a write in its first cycle and one right after
    for (int index = 0; index < 12; index++) begin
      ahb_write(12'(REG_REF_FIRST + 4 * pick(0, 55)), $urandom);
    end
    shadow = shadow_start;
    ahb_lock();
    @(posedge hclk);
    hresetn <= #DRIVE_NS 1'b0;
    ahb_hsel <= #DRIVE_NS 1'b1;
    ahb_htrans <= #DRIVE_NS 2'b10;
    ahb_hwrite <= #DRIVE_NS 1'b1;
    ahb_haddr <= #DRIVE_NS REG_CTRL;
    @(posedge hclk);
    ahb_hsel <= #DRIVE_NS 1'b0;
    ahb_htrans <= #DRIVE_NS 2'b00;
    ahb_hwrite <= #DRIVE_NS 1'b0;
    ahb_hwdata <= #DRIVE_NS 32'h1;
    @(posedge hclk);
    hresetn <= #DRIVE_NS 1'b1;
    ahb_hwdata <= #DRIVE_NS 32'h0;
    @(posedge hclk);
    ahb_hsel <= #DRIVE_NS 1'b1;
    ahb_htrans <= #DRIVE_NS 2'b10;
    ahb_hwrite <= #DRIVE_NS 1'b1;
    ahb_haddr <= #DRIVE_NS REG_AXI_ATTR;
    @(posedge hclk);
    ahb_hsel <= #DRIVE_NS 1'b0;
    ahb_htrans <= #DRIVE_NS 2'b00;
    ahb_hwrite <= #DRIVE_NS 1'b0;
    ahb_hwdata <= #DRIVE_NS 32'h0000_0A53;
    @(posedge hclk);
    ahb_hwdata <= #DRIVE_NS 32'h0;
    ahb_unlock();
    expect_register(REG_AXI_ATTR, 32'h0000_0A53, "write in the first cycle after hresetn");
    expect_register(REG_CTRL, 32'h0, "write in the cycle hresetn fell");
    ahb_write(REG_AXI_ATTR, AXI_ATTR_RESET);
    expect_registers_reset("after hresetn alone at minimum length");
    check_status("after hresetn alone at minimum length");
    start_case(1'b1);
    finish_case("after hresetn alone");
  endtask

  // Resets swept across the status copy and the configuration copy
  task automatic test_reset_sweep();
    logic [31:0] data;
    int copy_cycles;
    int pending_after[$];
    profile_stress();
    load_case("smoke");
    cycle_limit = cycle + 1500000;
    power_up();

    // Status copy against hresetn: the core keeps its counters
    stray_request = 3;
    while (!(stray_request == 0 && !stray_presented)) @(posedge clk);
    check_status("stray beats before the sweep");
    for (int offset = 0; offset < 32; offset++) begin
      slave_reset(2);
      repeat (offset) @(posedge hclk);
      slave_reset(2);
      check_status($sformatf("hresetn %0d hclk cycles after another", offset));
    end

    // Status copy against rst_n: the counters clear
    for (int offset = 0; offset < 80; offset++) begin
      stray_request = 1;
      while (!(stray_request == 0 && !stray_presented)) @(posedge clk);
      check_status($sformatf("stray beat before core reset at offset %0d", offset));
      slave_reset(2);
      repeat (offset) @(posedge clk);
      core_reset(4);
      check_status($sformatf("rst_n %0d clk cycles after hresetn", offset));
    end

    // Length of a configuration copy without a reset
    for (int index = 0; index < set_end[0]; index++) begin
      write_set_register(set_address[index], set_value[index]);
    end
    snapshot_set();
    ahb_write(REG_CFG_READY, 32'h1);
    repeat (10) @(posedge hclk);
    begin
      longint start;
      mi_list.push_back({5'd31, 33'd0, 13'd255, 13'd255});
      mi_mode = MODE_LIST;
      while (!(mi_list.size() == 0)) @(posedge clk);
      start = cycle;
      poll_register(REG_CFG_READY, 32'h1, 32'h0, 200, "CFG_READY after a frame-start record");
      copy_cycles = int'(cycle - start);
    end
    core_reset(4);
    $display("reset sweep: a configuration copy completes within %0d clk cycles", copy_cycles);

    // Core reset in each cycle of the copy
    for (int offset = 0; offset < copy_cycles + 8; offset++) begin
      ahb_read(REG_CFG_READY, data);
      if (!data[0]) begin
        for (int index = 0; index < set_end[0]; index++) begin
          write_set_register(set_address[index], set_value[index]);
        end
        ahb_write(REG_CFG_READY, 32'h1);
      end
      repeat (6) @(posedge hclk);
      mi_list.push_back({5'd31, 33'd0, 13'd255, 13'd255});
      while (!(mi_list.size() == 0)) @(posedge clk);
      repeat (offset) @(posedge clk);
      core_reset(4);
      repeat (40) @(posedge hclk);
      ahb_read(REG_CFG_READY, data);
      pending_after.push_back(int'(data[0]));
      check_status($sformatf("core reset %0d clk cycles into a configuration copy", offset));
    end
    mi_mode = MODE_IDLE;
    if (pending_after[pending_after.size() - 1] != 0) begin
      fail("CFG_READY still 1 after a core reset that came once the copy had completed");
    end
    begin
      string pattern;
      pattern = "";
      foreach (pending_after[index]) pattern = {pattern, pending_after[index] ? "1" : "0"};
      $display("reset sweep: CFG_READY after each core reset %s", pattern);
    end

    // The block works after the sweep
    ahb_read(REG_CFG_READY, data);
    start_case(1'b0);
    if (data[0]) program_next = 1;
    finish_case("after the reset sweep");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    profile_stress();
    load_case("smoke");
    cycle_limit = cycle + 1500000;
    power_up();

    // Reset values, read-only and unmapped space
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_registers_reset("register reset values");
    check_status("counters after reset");
    for (int address = 12'h028; address < 12'h100; address += 4) expect_register(12'(address), 32'h0, "unmapped");
    for (int address = 12'h1E0; address < 32'h1000; address += 4) expect_register(12'(address), 32'h0, "unmapped");
    for (int address = 12'h028; address < 12'h100; address += 4) ahb_write(12'(address), 32'hFFFF_FFFF);
    for (int address = 12'h1E0; address < 32'h1000; address += 4) ahb_write(12'(address), 32'hFFFF_FFFF);
    for (int address = 12'h000; address <= 12'h020; address += 4) begin
      if (address == REG_CTRL || address == REG_CFG_READY) continue;
      ahb_write(12'(address), 32'hFFFF_FFFF);
    end
    expect_register(REG_ID, ID_VALUE, "ID after writes");
    expect_registers_reset("after writes to read-only and unmapped registers");
    check_status("counters after writes to them");
    for (int address = 12'h028; address < 12'h100; address += 16) expect_register(12'(address), 32'h0, "unmapped after writes");
    for (int address = 12'h1E0; address < 32'h1000; address += 36) expect_register(12'(address), 32'h0, "unmapped after writes");

    // Every bit of each read-write register, then a read right behind a write
    for (int address = 12'h004; address < 12'h200; address += 4) begin
      if (!is_set_register(12'(address)) && address != REG_CTRL) continue;
      ahb_write(12'(address), 32'hFFFF_FFFF);
      expect_register(12'(address), register_mask(12'(address)), "all ones");
      ahb_write(12'(address), 32'h0);
      expect_register(12'(address), 32'h0, "all zeros");
      value = $urandom;
      ahb_transfer(1'b1, 12'(address), value, 3'd2, 1'b1, data);
      if (data !== (value & register_mask(12'(address)))) begin
        fail($sformatf("register 0x%03h reads 0x%08h right after a write of 0x%08h", address, data, value));
      end
      shadow[12'(address)] = value;
    end
    ahb_write(REG_CTRL, 32'h0);
    shadow.delete(REG_CTRL);
    poll_register(REG_STATUS, 32'hF, 32'h0, 40, "STATUS with halt clear");
    ahb_write(REG_CTRL, 32'h1);
    poll_register(REG_STATUS, 32'hF, 32'h1, 40, "STATUS.halted of an idle core");
    ahb_write(REG_CTRL, 32'h0);
    poll_register(REG_STATUS, 32'hF, 32'h0, 40, "STATUS.halted after clearing halt");

    // Byte and halfword writes do nothing
    ahb_transfer(1'b1, 12'h140, 32'h1234_5678, 3'd0, 1'b0, data);
    ahb_transfer(1'b1, 12'h140, 32'h1234_5678, 3'd1, 1'b0, data);
    ahb_transfer(1'b1, REG_CTRL, 32'h1, 3'd0, 1'b0, data);
    expect_register(12'h140, shadow_read(12'h140), "byte and halfword writes");
    expect_register(REG_CTRL, 32'h0, "byte write to CTRL");

    // CFG_READY: writing 0 does nothing, 1 sets it, and the set is locked until the copy
    ahb_write(REG_CFG_READY, 32'h0);
    expect_register(REG_CFG_READY, 32'h0, "CFG_READY after writing 0");
    ahb_write(REG_CFG_READY, 32'hFFFF_FFFF);
    expect_register(REG_CFG_READY, 32'h1, "CFG_READY after writing 1");
    ahb_write(REG_CFG_READY, 32'h0);
    expect_register(REG_CFG_READY, 32'h1, "CFG_READY after writing 0 while set");
    for (int address = 12'h100; address < 12'h1E0; address += 4) ahb_write(12'(address), ~shadow_read(12'(address)));
    ahb_write(REG_AXI_ATTR, ~shadow_read(REG_AXI_ATTR));
    for (int address = 12'h100; address < 12'h1E0; address += 4) begin
      expect_register(12'(address), shadow_read(12'(address)), "set write while CFG_READY is 1");
    end
    expect_register(REG_AXI_ATTR, shadow_read(REG_AXI_ATTR), "AXI_ATTR write while CFG_READY is 1");
    mi_list.push_back({5'd31, 33'd0, 13'd127, 13'd127});
    mi_mode = MODE_LIST;
    while (!(mi_list.size() == 0)) @(posedge clk);
    poll_register(REG_CFG_READY, 32'h1, 32'h0, 100, "CFG_READY after the copy");
    ahb_write(REG_CFG_READY, 32'h1);
    expect_register(REG_CFG_READY, 32'h1, "CFG_READY set again");
    slave_reset(2);
    expect_register(REG_CFG_READY, 32'h0, "CFG_READY after hresetn");
    mi_mode = MODE_IDLE;

    // Traffic with attributes of its own
    core_reset(4);
    shadow.delete();
    region_base.delete();
    region_stride.delete();
    region_rows.delete();
    region_lines.delete();
    attr_allowed.delete();
    value = $urandom & 32'h0000_0F7F;
    write_set_register(REG_AXI_ATTR, value);
    start_case(1'b0);
    finish_case("registers");
  endtask

  // Watchdogs
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle_limit != 0 && cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d clk cycles", cycle_limit));
    end
    if (stall_watch && cycle - last_progress > stall_limit) begin
      fail($sformatf("watchdog: no transfer on any stream or AXI for %0d clk cycles (output beat %0d of %0d, record %0d of %0d, command %0d of %0d, prediction beat %0d of %0d, set %0d of %0d)",
                     stall_limit, out_count, out_expected.size(), mi_sent, mi_records.size(), cmd_sent, commands.size(),
                     pred_sent, pred_beats.size(), program_next, set_end.size()));
    end
  end

  // ---------------------------------------------------------------------------

  initial begin : main
    string then_name;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_file=%s", case_file));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    profile_stress();
    case (test_name)
      "workload": test_workload();
      "sizes", "edges", "tiles", "scaled", "upscaled", "mismatch", "smoke": test_case(test_name);
      "axi_stress": test_axi_stress();
      "reset_traffic": test_reset_traffic();
      "reset_min": test_reset_min();
      "reset_sweep": test_reset_sweep();
      "registers": test_registers();
      "thrash": test_thrash();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // A second test in the same run, to keep the number of runs down
    if ($value$plusargs("then=%s", then_name)) begin
      case (then_name)
        "thrash": begin
          test_name = then_name;
          test_thrash();
        end
        default: fail($sformatf("unknown test %s after %s", then_name, test_name));
      endcase
    end
    if (uncovered_reads > 0) $display("note: %0d reads of words that no M line covers", uncovered_reads);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
