// Interpolator and blender together, driven cycle by cycle from the vectors of golden.py
module tb_datapath;

  parameter int LANES = 4;
  parameter string VECTORS = ".";
  localparam int SW = (LANES >= 4) ? 8 : 4;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic [3:0] control [MAX_CYCLES];
  logic [4*SW+13:0] selects [MAX_CYCLES];
  logic [LANES*80-1:0] taps [MAX_CYCLES];
  logic [29:0] blend [MAX_CYCLES];
  logic [127:0] held [MAX_CYCLES];
  logic [139:0] expect_write [MAX_CYCLES];

  logic tap_valid;
  logic [LANES-1:0][7:0][9:0] tap_data;
  logic st_valid;
  logic st_fetch;
  logic st_emit;
  logic [2:0] st_hfilter;
  logic [SW-1:0][3:0] st_hphase;
  logic [2:0] st_vfilter;
  logic [3:0] st_vphase;
  logic ob_valid;
  logic [LANES-1:0][9:0] ob_data;
  logic bl_valid;
  logic [1:0] bl_plane;
  logic [5:0] bl_row;
  logic [2:0] bl_word;
  logic [2:0] bl_first;
  logic [3:0] bl_count;
  logic bl_left;
  logic [2:0] bl_len_log2;
  logic [4:0] bl_dist;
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

  obmc_interp #(.LANES(LANES)) u_interp (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .tap_valid(tap_valid),
    .tap_data(tap_data),
    .st_valid(st_valid),
    .st_fetch(st_fetch),
    .st_emit(st_emit),
    .st_hfilter(st_hfilter),
    .st_hphase(st_hphase),
    .st_vfilter(st_vfilter),
    .st_vphase(st_vphase),
    .ob_valid(ob_valid),
    .ob_data(ob_data)
  );

  obmc_blender #(.LANES(LANES)) u_blender (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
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

  always #5 clk = ~clk;

  int cycles;
  int cycle;
  int writes;
  int file;

  initial begin
    file = $fopen({VECTORS, "/cycles.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "FAIL: no vectors in %s", VECTORS);
    end
    if ($fscanf(file, "%d", cycles) != 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "FAIL: bad cycle count");
    end
    $fclose(file);
    $readmemh({VECTORS, "/control.hex"}, control, 0, cycles - 1);
    $readmemh({VECTORS, "/selects.hex"}, selects, 0, cycles - 1);
    $readmemh({VECTORS, "/taps.hex"}, taps, 0, cycles - 1);
    $readmemh({VECTORS, "/blend.hex"}, blend, 0, cycles - 1);
    $readmemh({VECTORS, "/held.hex"}, held, 0, cycles - 1);
    $readmemh({VECTORS, "/expect.hex"}, expect_write, 0, cycles - 1);
    cycle = -1;
    writes = 0;
  end

  // Inputs change and outputs are checked in the middle of each cycle.
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle == cycles) begin
      if (writes == 0) begin
        $fatal(1, "FAIL: no writes were checked");
      end
      $display("PASS: LANES=%0d, %0d cycles, %0d writes", LANES, cycles, writes);
      $finish;
    end
    reset = cycle < 4;
    {st_valid, st_fetch, st_emit, tap_valid} = control[cycle];
    {st_hfilter, st_hphase, st_vfilter, st_vphase} = selects[cycle];
    tap_data = taps[cycle];
    {bl_valid, bl_plane, bl_row, bl_word, bl_first, bl_count, bl_left, bl_len_log2, bl_dist} = blend[cycle];
    hr_data = held[cycle];
    #1;
    if (hr_valid !== bl_valid || (bl_valid && {hr_plane, hr_row, hr_word} !== {bl_plane, bl_row, bl_word})) begin
      $fatal(1, "FAIL: cycle %0d: held read does not follow the descriptor", cycle);
    end
    if (hw_valid !== expect_write[cycle][139]) begin
      $fatal(1, "FAIL: cycle %0d: hw_valid %b, expected %b", cycle, hw_valid, expect_write[cycle][139]);
    end
    if (hw_valid) begin
      if ({hw_plane, hw_row, hw_word, hw_data} !== expect_write[cycle][138:0]) begin
        $fatal(1, "FAIL: cycle %0d: write %h, expected %h", cycle,
               {hw_plane, hw_row, hw_word, hw_data}, expect_write[cycle][138:0]);
      end
      writes = writes + 1;
    end
  end

endmodule
