# Unit test of the reference cache alone, at every LANES value

UNIT_REFCACHE_DIR := build/cache/unit
UNIT_REFCACHE_RTL := rtl/obmc_clock_gate.sv rtl/obmc_sram_256x128.sv rtl/obmc_refcache_counter.sv \
  rtl/obmc_axi_read_address.sv rtl/obmc_aligner.sv rtl/obmc_refcache.sv
UNIT_REFCACHE_MODELS := tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv
UNIT_REFCACHE_LANES := 2 4 8
UNIT_REFCACHE_TB := tests/unit/refcache/refcache_tb.sv

.PHONY: unit-refcache

unit-refcache:
	@for lanes in $(UNIT_REFCACHE_LANES); do \
	  dir=$(UNIT_REFCACHE_DIR)/lanes$$lanes; \
	  mkdir -p $$dir; \
	  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GLANES=$$lanes \
	    --top-module refcache_tb --Mdir $$dir/obj $(UNIT_REFCACHE_RTL) $(UNIT_REFCACHE_MODELS) \
	    $(UNIT_REFCACHE_TB) > $$dir/build.log 2>&1 || { tail -30 $$dir/build.log; exit 1; }; \
	  timeout 300 $$dir/obj/Vrefcache_tb > $$dir/run.log 2>&1; \
	  grep "^LANES\|^UNIT\|^ERROR" $$dir/run.log | head -5; \
	  grep -q "^UNIT PASS" $$dir/run.log && ! grep -q "UNIT FAIL\|^ERROR\|%Error" $$dir/run.log || { echo "unit-refcache FAIL at LANES $$lanes"; exit 1; }; \
	done
	@echo "unit-refcache PASS"

# Survivors of the sign-off mutant runs, made by sed on a copy of the cache.
# The target passes only if the directed test of the unit test fails on each.
UNIT_REFCACHE_MUTANT_DIR := build/unittests/refcache_mutants

.PHONY: unit-refcache-mutant

unit-refcache-mutant:
	@for mutant in victim_open completion_way0; do \
	  dir=$(UNIT_REFCACHE_MUTANT_DIR)/$$mutant; \
	  mkdir -p $$dir; \
	  case $$mutant in \
	    victim_open) edit="s/if (open_ways\[candidate\]) begin/if (0) begin/" ;; \
	    completion_way0) edit="s/if (complete_here && completed_way_replica == 2'(w)) begin/if (complete_here \&\& (s == 26 \&\& w == 0 ? !completed_way_replica[0] : completed_way_replica == 2'(w))) begin/" ;; \
	  esac; \
	  sed "$$edit" rtl/obmc_refcache.sv > $$dir/obmc_refcache.sv; \
	  diff rtl/obmc_refcache.sv $$dir/obmc_refcache.sv | grep '^>'; \
	  [ "$$(diff rtl/obmc_refcache.sv $$dir/obmc_refcache.sv | grep -c '^>')" = 1 ] || { echo "unit-refcache-mutant: $$mutant does not apply"; exit 1; }; \
	  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GLANES=4 \
	    --top-module refcache_tb --Mdir $$dir/obj $(filter-out rtl/obmc_refcache.sv,$(UNIT_REFCACHE_RTL)) $$dir/obmc_refcache.sv \
	    $(UNIT_REFCACHE_MODELS) $(UNIT_REFCACHE_TB) > $$dir/build.log 2>&1 || { tail -30 $$dir/build.log; exit 1; }; \
	  timeout 300 $$dir/obj/Vrefcache_tb > $$dir/run.log 2>&1; \
	  grep -m 2 "^ERROR.*directed" $$dir/run.log; \
	  grep -q "^UNIT FAIL ([1-9]" $$dir/run.log && grep -q "^ERROR.*directed, set" $$dir/run.log || { echo "unit-refcache-mutant: $$mutant not caught by the directed test"; exit 1; }; \
	  echo "$$mutant caught"; \
	done
	@echo "unit-refcache-mutant PASS"
