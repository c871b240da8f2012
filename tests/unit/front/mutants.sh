#!/usr/bin/env bash
# Each mutant of obmc_regs or obmc_scanner must make its unit testbench fail
set -u

build=${FRONT_BUILD:-build/front}/mutants
jobs=${FRONT_JOBS:-2}
limit=${FRONT_TIMEOUT:-600}
seeds=${FRONT_SEEDS:-1 2 3 4}
pattern=${FRONT_MUTANTS:-*}
survived=0
killed=0

# The bench is the unit's own testbench, or regs_reset_delay for the slave reset test
# with the crossing delay model, which runs once per seed
mutant() {
  local name=$1 unit=$2 from=$3 to=$4 bench=${5:-${2}_tb}
  local dir=$build/$name
  [[ $name == $pattern ]] || return 0
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  python3 - "$dir/rtl/obmc_$unit.sv" "$from" "$to" <<'PY' || { echo "ERROR $name: pattern not found"; exit 1; }
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
  local sources top=$bench runs=("")
  case $bench in
    scanner_tb)
      sources="$dir/rtl/obmc_pkg.sv $dir/rtl/obmc_scanner.sv $dir/rtl/obmc_sync.sv $dir/rtl/obmc_clock_gate.sv $dir/rtl/obmc_sram_256x64.sv tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv tests/unit/front/scanner_tb.sv"
      ;;
    regs_tb)
      sources="$dir/rtl/obmc_regs.sv $dir/rtl/obmc_sync.sv $dir/rtl/obmc_clock_gate.sv tb/models/ICGx2_ASAP7_75t_R.sv tests/unit/front/regs_tb.sv"
      ;;
    regs_reset_delay)
      top=regs_reset_tb
      sources="$dir/rtl/obmc_regs.sv $dir/rtl/obmc_clock_gate.sv tests/unit/front/obmc_sync_delay.sv tb/models/ICGx2_ASAP7_75t_R.sv tests/unit/front/regs_reset_tb.sv"
      runs=()
      for seed in $seeds; do runs+=("+sdc=constraints/common.sdc +seed=$seed"); done
      ;;
    *)
      echo "ERROR $name: no bench $bench"
      exit 1
      ;;
  esac
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
      --top-module "$top" -Mdir "$dir/obj" -o tb $sources > "$dir/build.log" 2>&1; then
    echo "ERROR $name: does not build"
    exit 1
  fi
  local run
  for run in "${runs[@]}"; do
    if ! timeout "$limit" "$dir/obj/tb" $run > "$dir/run.log" 2>&1; then
      echo "killed $name${run:+ ($run)}: $(grep -m1 -E 'FAIL|Fatal|timed out' "$dir/run.log")"
      killed=$((killed + 1))
      return 0
    fi
  done
  echo "SURVIVED $name"
  survived=$((survived + 1))
}

# Scanner
mutant step_clip scanner "3'd2: step_code = 2'd1;" "3'd2: step_code = 2'd0;"
mutant count_limit scanner "count_limit = (size_log2 > 3'd4) ? 3'd4 : size_log2;" "count_limit = 3'd4;"
mutant left_index scanner "candidate <= left_store[position[4:1]];" "candidate <= left_store[position[3:0]];"
mutant left_available scanner "if (mi_col == 10'd0) begin" "if (1'b0) begin"
mutant frame_edge scanner "end else if (cols_left < 12'(block_wide)) begin" "end else if (1'b0) begin"
mutant first_entry scanner "assign bank_write_cover[0] = !(at_first && mi_col[1]);" "assign bank_write_cover[0] = 1'b1;"
mutant last_entry scanner "assign bank_write_cover[1] = !(at_last && !last_entry[0]);" "assign bank_write_cover[1] = 1'b1;"
mutant left_cover scanner "& (16'hFFFF >> (4'd15 - last_row_entry))" ""
mutant queue_shift scanner "assign write_slot = pop ? free_slot[3:1] : free_slot[2:0];" "assign write_slot = free_slot[2:0];"
mutant drop_before_frame scanner "end else if (!seen_frame) begin" "end else if (1'b0) begin"
mutant no_clear scanner "CLEAR: bank_enable[bank] = 1'b1;" "CLEAR: bank_enable[bank] = 1'b0;"

# Register slave
mutant forward regs "assign forward = write_valid" "assign forward = 1'b0 & write_valid"
mutant set_open regs "assign set_open = ~cfg_ready;" "assign set_open = 1'b1;"
mutant attr_reset regs "localparam logic [10:0] ATTR_RESET = 11'h002;" "localparam logic [10:0] ATTR_RESET = 11'h000;"
mutant ready_clear regs "assign cfg_ready_clear = cfg_ack & ~cfg_req_hclk;" "assign cfg_ready_clear = 1'b0;"
mutant unqualified_capture regs "assign cfg_capture = cfg_req & ~cfg_holding & cfg_ack_clk;" "assign cfg_capture = cfg_req & ~cfg_holding;"
mutant ack_wait regs "cfg_ack <= cfg_ack ? cfg_req_hclk : (cfg_req_hclk & cfg_ready & ~halt_request);" "cfg_ack <= cfg_req_hclk;"
mutant halted regs "halted <= halt & fills_idle;" "halted <= halt;"
mutant status_snapshot regs "assign snapshot_take = stat_req_clk & ~stat_ack;" "assign snapshot_take = 1'b1;"
mutant held_request regs "assign copy_start = copy_req & ~cfg_req & ~cfg_ack_clk;" "assign copy_start = copy_req & ~cfg_req;"

# Hold after a capture, against the crossing delay model
mutant hold_two regs "(hold_count == 2'd3);" "(hold_count == 2'd1);" regs_reset_delay
mutant hold_three regs "(hold_count == 2'd3);" "(hold_count == 2'd2);" regs_reset_delay

echo "$killed killed, $survived survived"
[ $((killed + survived)) -gt 0 ] || { echo "ERROR: no mutant matches $pattern"; exit 1; }
[ "$survived" -eq 0 ]
