// Model of obmc_sync with the crossing delay of the SDC bound and a metastable window before each edge
`timescale 1ps / 1ps

module obmc_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic async_in,
  output logic sync_out
);

  // A change that arrives less than WINDOW before an edge may be taken at that
  // edge or at the next one. The window is wider than a flop's setup time, so
  // the model errs towards metastability.
  localparam int WINDOW = 40;

  string name = $sformatf("%m");
  int bound;
  longint unsigned state;

  logic first_stage;
  logic arrived;
  logic before_arrival;
  longint arrival_time = -1_000_000;
  longint last_due = 0;

  int changes = 0;
  int late_draws = 0;
  int in_window = 0;
  int taken_late = 0;

  // xorshift64*, one stream per instance
  function automatic longint unsigned next_random();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Bound of the set_max_delay that ends at the given pin
  function automatic int sdc_bound(string path, string pin);
    int file;
    int value;
    int found = -1;
    string line;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "%s: cannot read %s", name, path);
    while ($fgets(line, file) > 0) begin
      if (contains(line, pin) && $sscanf(line, "set_max_delay -ignore_clock_latency %d", value) == 1) begin
        if (found >= 0 && value != found) $fatal(1, "%s: %s bounds %s twice, %0d and %0d ps", name, path, pin, found, value);
        found = value;
      end
    end
    $fclose(file);
    return found;
  endfunction

  initial begin
    string path;
    int seed;
    int dot = -1;
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == ".") dot = i;
    end
    name = name.substr(dot + 1, name.len() - 1);

    if (!$value$plusargs("sdc=%s", path)) $fatal(1, "%s: no +sdc= given", name);
    if (!$value$plusargs("seed=%d", seed)) $fatal(1, "%s: no +seed= given", name);
    bound = sdc_bound(path, $sformatf("u_regs.%s.first_stage", name));
    if (bound < 2) $fatal(1, "%s: %s has no set_max_delay into its first stage", name, path);

    state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 32);
    for (int i = 0; i < name.len(); i++) state = (state ^ 64'(name[i])) * 64'h0000_0100_0000_01B3;
    if (state == 0) state = 1;
    $display("crossing %s: bound %0d ps from %s, seed %0d", name, bound, path, seed);

    arrived = async_in;
    before_arrival = async_in;
  end

  // Transport delay of 1 ps up to the bound. Half the draws fall in the last
  // WINDOW below the bound, because only the slowest arrivals test the margin
  // and a uniform draw seldom reaches them. Arrivals keep the order of the changes.
  always @(async_in) begin
    logic value;
    longint due;
    int delay;
    value = async_in;
    changes++;
    if (next_random() % 2 == 0) begin
      delay = bound - 1 - int'(next_random() % 64'(WINDOW));
      late_draws++;
    end else begin
      delay = 1 + int'(next_random() % 64'(bound - 1));
    end
    due = $time + delay;
    if (due <= last_due) due = last_due + 1;
    last_due = due;
    fork
      deliver(value, due);
    join_none
  end

  task automatic deliver(logic value, longint due);
    /* verilator lint_off ZERODLY */
    #(due - $time);
    /* verilator lint_on ZERODLY */
    before_arrival = arrived;
    arrived = value;
    arrival_time = $time;
  endtask

  // Stages
  always @(posedge clk) begin
    if (reset) begin
      first_stage <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      sync_out <= first_stage;
      if ($time - arrival_time < WINDOW && before_arrival != arrived) begin
        in_window++;
        if (next_random() % 2 == 0) begin
          first_stage <= before_arrival;
          taken_late++;
        end else begin
          first_stage <= arrived;
        end
      end else begin
        first_stage <= arrived;
      end
    end
  end

  final begin
    $display("crossing %s: %0d changes, %0d drawn near the bound, %0d inside the window, %0d of them taken an edge late",
             name, changes, late_draws, in_window, taken_late);
  end

endmodule
