# Top-level testbench: build, the sign-off runs, LANES variants and a run that must fail

BENCH_DIR := build/bench
BENCH_RTL := rtl/obmc_pkg.sv $(filter-out rtl/obmc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := $(sort $(wildcard tb/models/*.sv))
BENCH_FILES := tb/obmc_tb.sv
BENCH_PERIOD := 0.889
comma := ,
BENCH_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
	-Wno-TIMESCALEMOD -Wno-ZERODLY --top-module obmc_tb -o bench

# One entry per run, with commas between plusargs
BENCH_RUNS := \
	test=workload,seed=1 \
	test=sizes,seed=2 \
	test=edges,seed=3 \
	test=tiles,seed=4 \
	test=scaled,seed=5 \
	test=mismatch,seed=6,then=thrash \
	test=smoke,seed=7 \
	test=axi_stress,seed=8 \
	test=reset_traffic,seed=9 \
	test=reset_min,seed=10 \
	test=reset_sweep,seed=11 \
	test=registers,seed=12

# A run passes when its last line before the simulator's own report is BENCH PASS.
# $(1) bench, $(2) runs, $(3) log folder if not the usual one
BENCH_LOGS = $(or $(3),$(BENCH_DIR)/logs)
BENCH_RUN = mkdir -p $(BENCH_LOGS); rm -f $(BENCH_LOGS)/failed; \
	for run in $(2); do \
	  log=$(BENCH_LOGS)/$$(echo $$run | sed 's/test=//; s|case_file=[^,]*/||; s/,/./g').log; \
	  $(1) $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$$' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    echo "PASS $$run $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    echo "FAIL $$run: $$(grep -h -m 1 'BENCH FAIL' $$log || echo "$$verdict")"; touch $(BENCH_LOGS)/failed; \
	  fi; \
	done; test ! -f $(BENCH_LOGS)/failed

.PHONY: bench bench-build bench-lanes bench-large-reference bench-selftest
.PRECIOUS: $(BENCH_DIR)/lanes%/obmc_tb.sv

$(BENCH_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) -Mdir $(BENCH_DIR)/obj $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -n 20 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_DIR)/obj/bench

bench: $(BENCH_DIR)/obj/bench
	@$(call BENCH_RUN,$(BENCH_DIR)/obj/bench,$(BENCH_RUNS))

# The same bench around the design at LANES = 2 and 8, in copies that only build output holds
$(BENCH_DIR)/lanes%/obmc_tb.sv: $(BENCH_FILES)
	@mkdir -p $(dir $@)
	sed 's/^  obmc dut (/  obmc #(.LANES($*)) dut (/' tb/obmc_tb.sv > $@
	@grep -q 'LANES($*)' $@ || (echo "the instance of obmc was not found in tb/obmc_tb.sv"; exit 1)

$(BENCH_DIR)/lanes%/obj/bench: $(BENCH_DIR)/lanes%/obmc_tb.sv $(BENCH_RTL) $(BENCH_MODELS)
	$(BENCH_VERILATOR) -Mdir $(BENCH_DIR)/lanes$*/obj $(BENCH_MODELS) $(BENCH_RTL) $< > $(BENCH_DIR)/lanes$*/build.log 2>&1 \
	  || (tail -n 20 $(BENCH_DIR)/lanes$*/build.log; exit 1)

bench-lanes: $(BENCH_DIR)/lanes2/obj/bench $(BENCH_DIR)/lanes8/obj/bench
	@$(call BENCH_RUN,$(BENCH_DIR)/lanes2/obj/bench,test=smoke$(comma)seed=21)
	@$(call BENCH_RUN,$(BENCH_DIR)/lanes8/obj/bench,test=smoke$(comma)seed=22)

# References of 16,384 samples against frames of 8,192, across and down, at LANES = 2, 4 and 8. The
# bench loads a case file under the name of any case test. These runs stay out of BENCH_RUNS, which
# holds the sign-off's twelve runs, the most it takes.
LARGE_REFERENCE_RUNS := test=scaled,seed=31,case_file=tests/cases/wide.case \
	test=scaled,seed=32,case_file=tests/cases/tall.case

bench-large-reference: $(BENCH_DIR)/lanes2/obj/bench $(BENCH_DIR)/obj/bench $(BENCH_DIR)/lanes8/obj/bench
	@status=0; for lanes in 2 4 8; do \
	  bench=$(BENCH_DIR)/lanes$$lanes/obj/bench; [ $$lanes -ne 4 ] || bench=$(BENCH_DIR)/obj/bench; \
	  echo "LANES = $$lanes"; \
	  ( $(call BENCH_RUN,$$bench,$(LARGE_REFERENCE_RUNS),$(BENCH_DIR)/large_reference/lanes$$lanes) ) || status=1; \
	done; test $$status -eq 0

# One expected output line flipped: the bench must stop with BENCH FAIL at that beat
bench-selftest: $(BENCH_DIR)/obj/bench
	@mkdir -p $(BENCH_DIR)/selftest
	awk '/^O / && ++beat == 100 { $$2 = substr($$2, 1, 31) (substr($$2, 32, 1) == "0" ? "1" : "0") } { print }' \
	  tests/cases/smoke.case > $(BENCH_DIR)/selftest/smoke_flipped.case
	$(BENCH_DIR)/obj/bench +test=smoke +seed=7 +case_file=$(BENCH_DIR)/selftest/smoke_flipped.case \
	  +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/selftest/flipped.log 2>&1 || true
	@grep 'BENCH FAIL' $(BENCH_DIR)/selftest/flipped.log
	@grep -q 'BENCH FAIL: output beat 99 ' $(BENCH_DIR)/selftest/flipped.log
	$(BENCH_DIR)/obj/bench +test=smoke +seed=7 +case_file=$(BENCH_DIR)/selftest/missing.case \
	  +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/selftest/missing.log 2>&1 || true
	@grep 'BENCH FAIL' $(BENCH_DIR)/selftest/missing.log
	@grep -q 'BENCH FAIL: case file .* is missing' $(BENCH_DIR)/selftest/missing.log
