# Unit test of the sequencer: make -f tests/unit/sequencer/unit.mk unit-sequencer
SEQ_UNIT_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
ROOT ?= $(abspath $(SEQ_UNIT_DIR)/../../..)
SEQ_BUILD ?= $(ROOT)/build/sequencer
SEQ_SOURCES = $(ROOT)/rtl/obmc_pkg.sv $(ROOT)/rtl/obmc_clock_gate.sv \
  $(ROOT)/tb/models/ICGx2_ASAP7_75t_R.sv $(wildcard $(ROOT)/rtl/obmc_seq_*.sv) \
  $(ROOT)/rtl/obmc_sequencer.sv $(ROOT)/tests/unit/sequencer/tb_sequencer.sv
SEQ_RUNS = 4_0 4_1 2_0 2_1 8_0 8_1

.PHONY: unit-sequencer lint-sequencer

lint-sequencer:
	for lanes in 2 4 8; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM -GLANES=$$lanes $(ROOT)/tests/unit/sequencer/lint_waivers.vlt \
	    $(filter $(ROOT)/rtl/%,$(SEQ_SOURCES)) \
	    $(ROOT)/tb/models/ICGx2_ASAP7_75t_R.sv --top-module obmc_sequencer || exit 1; \
	done

$(SEQ_BUILD)/run_%/Vtb_sequencer: $(SEQ_SOURCES)
	mkdir -p $(dir $@)
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  -GLANES=$(word 1,$(subst _, ,$*)) -GSCENARIO=$(word 2,$(subst _, ,$*)) \
	  --top-module tb_sequencer --Mdir $(dir $@) -o Vtb_sequencer $(SEQ_SOURCES) > $(dir $@)/build.log 2>&1

$(SEQ_BUILD)/run_%/result.log: $(SEQ_BUILD)/run_%/Vtb_sequencer
	timeout 300 $< > $@ 2>&1; status=$$?; cat $@ | tail -5; \
	  grep -q '^PASS' $@ && [ $$status -eq 0 ] || { echo "run $* failed"; rm -f $@; exit 1; }

unit-sequencer: lint-sequencer $(foreach run,$(SEQ_RUNS),$(SEQ_BUILD)/run_$(run)/result.log)
	@echo "unit-sequencer: all runs passed"
