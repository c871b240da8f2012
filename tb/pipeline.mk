# Pipeline timing checks bound into the bench: make -f tb/pipeline.mk pipeline-check

ifndef BENCH_VERILATOR
include tb/bench.mk
endif

PIPE_DIR := build/pipecheck
PIPE_CHECK := tb/obmc_pipeline_check.sv
PIPE_FAULTS := tests/cases/pipeline_faults.py
PIPE_TIMEOUT := 300

# Short runs at each LANES value. The scaled case has windows that advance by 0 to 2 rows, and the
# upscaled case up to fifteen refresh steps in a row. The wide and tall cases look up lines from
# reference column and row 8192 to 16383.
PIPE_RUNS := test=smoke,seed=7 test=scaled,seed=5 test=upscaled,seed=13 \
	test=scaled,seed=31,case_file=tests/cases/wide.case test=scaled,seed=32,case_file=tests/cases/tall.case

# A run passes on the bench's verdict, and only if the checker printed its figures.
# $(1) bench, $(2) runs, $(3) log folder, $(4) label
PIPE_RUN = mkdir -p $(3); rm -f $(3)/failed; \
	for run in $(2); do \
	  log=$(3)/$$(echo $$run | sed 's/test=//; s|case_file=[^,]*/||; s/,/./g').log; \
	  timeout $(PIPE_TIMEOUT) $(1) $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$$' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log \
	     && grep -q '^FIGURE windows_checked' $$log && grep -q '^FIGURE lookups_checked' $$log; then \
	    echo "PASS $(4) $$run $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    echo "FAIL $(4) $$run: $$(grep -h -m 1 'BENCH FAIL' $$log || echo "$$verdict")"; touch $(3)/failed; \
	  fi; \
	done; test ! -f $(3)/failed

.PHONY: pipeline-check pipeline-check-bad pipeline-bench
.PRECIOUS: $(PIPE_DIR)/lanes%/obmc_tb.sv $(PIPE_DIR)/lanes%/obj/bench $(PIPE_DIR)/fault_%/rtl/obmc.sv $(PIPE_DIR)/fault_%/obj/bench

# Bench copies at LANES 2, 4 and 8
$(PIPE_DIR)/lanes%/obmc_tb.sv: $(BENCH_FILES)
	@mkdir -p $(dir $@)
	sed 's/^  obmc dut (/  obmc #(.LANES($*)) dut (/' tb/obmc_tb.sv > $@
	@grep -q 'LANES($*)' $@ || (echo "the instance of obmc was not found in tb/obmc_tb.sv"; exit 1)

$(PIPE_DIR)/lanes%/obj/bench: $(PIPE_DIR)/lanes%/obmc_tb.sv $(BENCH_RTL) $(BENCH_MODELS) $(PIPE_CHECK)
	@mkdir -p $(PIPE_DIR)/lanes$*/obj
	$(BENCH_VERILATOR) -Mdir $(PIPE_DIR)/lanes$*/obj $(BENCH_MODELS) $(BENCH_RTL) $< $(PIPE_CHECK) \
	  > $(PIPE_DIR)/lanes$*/build.log 2>&1 || (tail -n 20 $(PIPE_DIR)/lanes$*/build.log; exit 1)

pipeline-check: $(PIPE_DIR)/lanes2/obj/bench $(PIPE_DIR)/lanes4/obj/bench $(PIPE_DIR)/lanes8/obj/bench
	@status=0; for lanes in 2 4 8; do \
	  ( $(call PIPE_RUN,$(PIPE_DIR)/lanes$$lanes/obj/bench,$(PIPE_RUNS),$(PIPE_DIR)/lanes$$lanes/logs,lanes$$lanes) ) || status=1; \
	done; test $$status -eq 0

# The twelve sign-off runs at LANES = 4 with the checker, and their time
pipeline-bench: $(PIPE_DIR)/lanes4/obj/bench
	@start=$$(date +%s%N); \
	( $(call PIPE_RUN,$(PIPE_DIR)/lanes4/obj/bench,$(BENCH_RUNS),$(PIPE_DIR)/lanes4/signoff,lanes4) ); status=$$?; \
	echo "twelve runs with the checker: $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; test $$status -eq 0

# Faulty RTL copies at LANES = 4. Each must stop on its own check, before the bench sees a wrong beat.
$(PIPE_DIR)/fault_%/rtl/obmc.sv: $(BENCH_RTL) $(PIPE_FAULTS)
	python3 $(PIPE_FAULTS) $* $(PIPE_DIR)/fault_$*/rtl

$(PIPE_DIR)/fault_%/obj/bench: $(PIPE_DIR)/fault_%/rtl/obmc.sv $(BENCH_MODELS) $(BENCH_FILES) $(PIPE_CHECK)
	@mkdir -p $(PIPE_DIR)/fault_$*/obj
	$(BENCH_VERILATOR) -Mdir $(PIPE_DIR)/fault_$*/obj $(BENCH_MODELS) $(patsubst rtl/%,$(PIPE_DIR)/fault_$*/rtl/%,$(BENCH_RTL)) \
	  $(BENCH_FILES) $(PIPE_CHECK) > $(PIPE_DIR)/fault_$*/build.log 2>&1 || (tail -n 20 $(PIPE_DIR)/fault_$*/build.log; exit 1)

# $(1) fault, $(2) the start of the message that its check must give first, $(3) test and $(4) seed
PIPE_BAD = log=$(PIPE_DIR)/fault_$(1)/$(3).log; \
	timeout $(PIPE_TIMEOUT) $(PIPE_DIR)/fault_$(1)/obj/bench +test=$(3) +seed=$(4) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	first=$$(grep -m 1 'BENCH FAIL' $$log); \
	case "$$first" in \
	  "BENCH FAIL: $(2)"*) echo "fault $(1) caught: $$first";; \
	  "") echo "fault $(1) was not caught: $$(tail -n 1 $$log)"; exit 1;; \
	  *) echo "fault $(1) failed, but not on its own check: $$first"; exit 1;; \
	esac

# Refresh steps come only with a scaled reference, so that fault runs the scaled case.
pipeline-check-bad: $(PIPE_DIR)/fault_blend_stage/obj/bench $(PIPE_DIR)/fault_lookup_late/obj/bench \
	  $(PIPE_DIR)/fault_refresh_read/obj/bench
	@$(call PIPE_BAD,blend_stage,window latency:,smoke,7)
	@$(call PIPE_BAD,lookup_late,lookup:,smoke,7)
	@$(call PIPE_BAD,refresh_read,window latency: emitting step,scaled,5)
	@echo "all three faults fail on their own check, as they must"
