# Unit tests of the register slave and the mode-info scanner, run from the repository root
FRONT_BUILD ?= build/front
FRONT_TESTS := tests/unit/front
FRONT_JOBS ?= 2
FRONT_TIMEOUT ?= 600
FRONT_SEEDS ?= 1 2 3 4

FRONT_VERILATOR := verilator --binary --timing -j $(FRONT_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY
FRONT_LINT := verilator --lint-only -Wall $(FRONT_TESTS)/lint.vlt

SCANNER_RTL := rtl/obmc_pkg.sv rtl/obmc_scanner.sv rtl/obmc_sync.sv rtl/obmc_clock_gate.sv rtl/obmc_sram_256x64.sv
SCANNER_MODELS := tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv
REGS_RTL := rtl/obmc_regs.sv rtl/obmc_sync.sv rtl/obmc_clock_gate.sv
REGS_MODELS := tb/models/ICGx2_ASAP7_75t_R.sv
REGS_DELAY_RTL := rtl/obmc_regs.sv rtl/obmc_clock_gate.sv $(FRONT_TESTS)/obmc_sync_delay.sv

.PHONY: unit-front unit-front-lint unit-front-regs unit-front-regs-reset unit-front-regs-reset-delay unit-front-scanner unit-front-mutants

unit-front: unit-front-lint unit-front-regs unit-front-regs-reset unit-front-regs-reset-delay unit-front-scanner

unit-front-lint:
	$(FRONT_LINT) $(SCANNER_RTL) $(SCANNER_MODELS) --top-module obmc_scanner
	$(FRONT_LINT) $(REGS_RTL) $(REGS_MODELS) --top-module obmc_regs

$(FRONT_BUILD)/regs/regs_tb: $(REGS_RTL) $(REGS_MODELS) $(FRONT_TESTS)/regs_tb.sv
	mkdir -p $(FRONT_BUILD)/regs
	$(FRONT_VERILATOR) --top-module regs_tb -Mdir $(FRONT_BUILD)/regs -o regs_tb $^

$(FRONT_BUILD)/regs_reset/regs_reset_tb: $(REGS_RTL) $(REGS_MODELS) $(FRONT_TESTS)/regs_reset_tb.sv
	mkdir -p $(FRONT_BUILD)/regs_reset
	$(FRONT_VERILATOR) --top-module regs_reset_tb -Mdir $(FRONT_BUILD)/regs_reset -o regs_reset_tb $^

$(FRONT_BUILD)/regs_reset_delay/regs_reset_tb: $(REGS_DELAY_RTL) $(REGS_MODELS) $(FRONT_TESTS)/regs_reset_tb.sv
	mkdir -p $(FRONT_BUILD)/regs_reset_delay
	$(FRONT_VERILATOR) --top-module regs_reset_tb -Mdir $(FRONT_BUILD)/regs_reset_delay -o regs_reset_tb $^

$(FRONT_BUILD)/scanner/scanner_tb: $(SCANNER_RTL) $(SCANNER_MODELS) $(FRONT_TESTS)/scanner_tb.sv
	mkdir -p $(FRONT_BUILD)/scanner
	$(FRONT_VERILATOR) --top-module scanner_tb -Mdir $(FRONT_BUILD)/scanner -o scanner_tb $^

# The testbench exits non-zero on a failed check, and the log must end with its count
unit-front-regs: $(FRONT_BUILD)/regs/regs_tb
	timeout $(FRONT_TIMEOUT) $< > $(FRONT_BUILD)/regs.log 2>&1 || { tail -n 20 $(FRONT_BUILD)/regs.log; exit 1; }
	grep -E 'copies|passed' $(FRONT_BUILD)/regs.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(FRONT_BUILD)/regs.log

# Misses are listed one a line, then a count for each sweep
unit-front-regs-reset: $(FRONT_BUILD)/regs_reset/regs_reset_tb
	timeout $(FRONT_TIMEOUT) $< > $(FRONT_BUILD)/regs_reset.log 2>&1 || { grep -E '^(MISS|FAIL)' $(FRONT_BUILD)/regs_reset.log | head -n 40; tail -n 12 $(FRONT_BUILD)/regs_reset.log; exit 1; }
	grep -E 'trials|captures|copies of|passed' $(FRONT_BUILD)/regs_reset.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(FRONT_BUILD)/regs_reset.log

# The same test with each obmc_sync of the slave delayed up to its bound in constraints/common.sdc, once per seed
unit-front-regs-reset-delay: $(FRONT_BUILD)/regs_reset_delay/regs_reset_tb constraints/common.sdc
	@for seed in $(FRONT_SEEDS); do \
	  log=$(FRONT_BUILD)/regs_reset_delay_$$seed.log; \
	  echo "seed $$seed"; \
	  timeout $(FRONT_TIMEOUT) $< +sdc=constraints/common.sdc +seed=$$seed > $$log 2>&1 || { grep -E '^(MISS|FAIL)' $$log | head -n 40; tail -n 20 $$log; exit 1; }; \
	  grep -E 'copies of|crossing u_cfg_ack_sync: [0-9]+ changes|passed' $$log; \
	  grep -Eq '^[0-9]+ passed, 0 failed$$' $$log || exit 1; \
	done

unit-front-scanner: $(FRONT_BUILD)/scanner/scanner_tb
	timeout $(FRONT_TIMEOUT) $< > $(FRONT_BUILD)/scanner.log 2>&1 || { tail -n 20 $(FRONT_BUILD)/scanner.log; exit 1; }
	grep -E 'FIGURE|neighbors|passed' $(FRONT_BUILD)/scanner.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(FRONT_BUILD)/scanner.log

# Every mutant of the RTL must make its testbench fail. FRONT_MUTANTS picks mutants by a pattern of their names.
FRONT_MUTANTS ?= *
unit-front-mutants:
	FRONT_BUILD=$(FRONT_BUILD) FRONT_JOBS=$(FRONT_JOBS) FRONT_TIMEOUT=$(FRONT_TIMEOUT) FRONT_SEEDS="$(FRONT_SEEDS)" FRONT_MUTANTS="$(FRONT_MUTANTS)" \
	  bash $(FRONT_TESTS)/mutants.sh
