# Prediction buffer unit test: make -f tests/unit/predbuf/unit.mk unit-predbuf

PREDBUF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
PREDBUF_BUILD := $(PREDBUF_ROOT)/build/buffer/unit
PREDBUF_SIM := $(PREDBUF_BUILD)/obj/tb_predbuf

PREDBUF_SOURCES := \
	$(PREDBUF_ROOT)/rtl/obmc_pkg.sv \
	$(PREDBUF_ROOT)/rtl/obmc_predbuf.sv \
	$(PREDBUF_ROOT)/rtl/obmc_predbuf_walk.sv \
	$(PREDBUF_ROOT)/rtl/obmc_skid.sv \
	$(PREDBUF_ROOT)/rtl/obmc_clock_gate.sv \
	$(PREDBUF_ROOT)/rtl/obmc_sram_256x128.sv \
	$(PREDBUF_ROOT)/tb/models/ICGx2_ASAP7_75t_R.sv \
	$(PREDBUF_ROOT)/tb/models/fakeram_256x128.sv \
	$(PREDBUF_ROOT)/tests/unit/predbuf/tb_predbuf.sv

PREDBUF_SEEDS := 1 2 3 4 5 6 7 8

.PHONY: unit-predbuf unit-predbuf-lint

unit-predbuf-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module obmc_predbuf $(filter $(PREDBUF_ROOT)/rtl/%,$(PREDBUF_SOURCES)) \
		$(PREDBUF_ROOT)/tb/models/ICGx2_ASAP7_75t_R.sv $(PREDBUF_ROOT)/tb/models/fakeram_256x128.sv

$(PREDBUF_SIM): $(PREDBUF_SOURCES)
	mkdir -p $(PREDBUF_BUILD)
	verilator --binary --timing --assert -j 2 -Wno-fatal --Mdir $(PREDBUF_BUILD)/obj \
		--top-module tb_predbuf -o tb_predbuf $(PREDBUF_SOURCES) > $(PREDBUF_BUILD)/build.log 2>&1 \
		|| (tail -20 $(PREDBUF_BUILD)/build.log; exit 1)

# Every seed must print PASS and exit cleanly. Each fault run must stop on a
# failed assertion, because the schedule it drives is illegal.
unit-predbuf: unit-predbuf-lint $(PREDBUF_SIM)
	@set -e; for seed in $(PREDBUF_SEEDS); do \
		$(PREDBUF_SIM) +seed=$$seed > $(PREDBUF_BUILD)/seed$$seed.log 2>&1 \
			|| { tail -5 $(PREDBUF_BUILD)/seed$$seed.log; echo "unit-predbuf: seed $$seed failed"; exit 1; }; \
		grep -q '^PASS predbuf' $(PREDBUF_BUILD)/seed$$seed.log \
			|| { echo "unit-predbuf: seed $$seed gave no PASS line"; exit 1; }; \
		grep '^PASS' $(PREDBUF_BUILD)/seed$$seed.log; \
	done
	@for seed in 11 12; do \
		$(PREDBUF_SIM) +seed=$$seed +lanes8 > $(PREDBUF_BUILD)/lanes8_$$seed.log 2>&1 \
			|| { tail -5 $(PREDBUF_BUILD)/lanes8_$$seed.log; echo "unit-predbuf: eight-lane seed $$seed failed"; exit 1; }; \
		grep -q '^PASS predbuf' $(PREDBUF_BUILD)/lanes8_$$seed.log \
			|| { echo "unit-predbuf: eight-lane seed $$seed gave no PASS line"; exit 1; }; \
		echo "eight-lane parity: $$(grep '^PASS' $(PREDBUF_BUILD)/lanes8_$$seed.log)"; \
	done
	@for at in 3000 12345; do \
		$(PREDBUF_SIM) +seed=3 +reset_at=$$at > $(PREDBUF_BUILD)/reset$$at.log 2>&1 \
			|| { tail -5 $(PREDBUF_BUILD)/reset$$at.log; echo "unit-predbuf: reset at $$at failed"; exit 1; }; \
		grep -q '^PASS predbuf' $(PREDBUF_BUILD)/reset$$at.log \
			|| { echo "unit-predbuf: reset at $$at gave no PASS line"; exit 1; }; \
		echo "$$(grep '^reset at' $(PREDBUF_BUILD)/reset$$at.log): $$(grep '^PASS' $(PREDBUF_BUILD)/reset$$at.log)"; \
	done
	@$(PREDBUF_SIM) +perf +blocks=12 > $(PREDBUF_BUILD)/perf.log 2>&1 \
		|| { tail -5 $(PREDBUF_BUILD)/perf.log; echo "unit-predbuf: throughput run failed"; exit 1; }
	@grep '^FIGURE' $(PREDBUF_BUILD)/perf.log
	@$(PREDBUF_SIM) +perf +bypass +blocks=12 > $(PREDBUF_BUILD)/perf_bypass.log 2>&1 \
		|| { tail -5 $(PREDBUF_BUILD)/perf_bypass.log; echo "unit-predbuf: pass-through run failed"; exit 1; }
	@grep '^FIGURE predbuf_unit_cycles' $(PREDBUF_BUILD)/perf_bypass.log | sed 's/$$/ (pass-through)/'
	@set -e; for fault in collide early_fin; do \
		if $(PREDBUF_SIM) +seed=1 +fault=$$fault > $(PREDBUF_BUILD)/fault_$$fault.log 2>&1; then \
			echo "unit-predbuf: fault $$fault was not detected"; exit 1; \
		fi; \
		grep -q 'Assertion failed in tb_predbuf.dut' $(PREDBUF_BUILD)/fault_$$fault.log \
			|| { tail -5 $(PREDBUF_BUILD)/fault_$$fault.log; echo "unit-predbuf: fault $$fault failed without a buffer assertion"; exit 1; }; \
		echo "fault $$fault detected: $$(grep -m1 'Assertion failed' $(PREDBUF_BUILD)/fault_$$fault.log)"; \
	done
	@if $(PREDBUF_SIM) +seed=1 +fault=data > $(PREDBUF_BUILD)/fault_data.log 2>&1; then \
		echo "unit-predbuf: fault data was not detected"; exit 1; \
	fi
	@grep -q '^ERROR cycle .* beat 100 ' $(PREDBUF_BUILD)/fault_data.log \
		|| { tail -5 $(PREDBUF_BUILD)/fault_data.log; echo "unit-predbuf: fault data failed without a beat mismatch"; exit 1; }
	@echo "fault data detected: $$(grep -m1 '^ERROR' $(PREDBUF_BUILD)/fault_data.log)"
	@echo "unit-predbuf: pass"
