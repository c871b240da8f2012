# Unit test of the reference cache alone, at every LANES value

UNIT_REFCACHE_DIR := build/cache/unit
UNIT_REFCACHE_RTL := rtl/obmc_clock_gate.sv rtl/obmc_sram_256x128.sv rtl/obmc_refcache_counter.sv \
  rtl/obmc_axi_read_address.sv rtl/obmc_aligner.sv rtl/obmc_refcache.sv
UNIT_REFCACHE_MODELS := tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv
UNIT_REFCACHE_LANES := 2 4 8

.PHONY: unit-refcache

unit-refcache:
	@for lanes in $(UNIT_REFCACHE_LANES); do \
	  dir=$(UNIT_REFCACHE_DIR)/lanes$$lanes; \
	  mkdir -p $$dir; \
	  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GLANES=$$lanes \
	    --top-module refcache_tb --Mdir $$dir/obj $(UNIT_REFCACHE_RTL) $(UNIT_REFCACHE_MODELS) \
	    tests/unit/refcache/refcache_tb.sv > $$dir/build.log 2>&1 || { tail -30 $$dir/build.log; exit 1; }; \
	  timeout 300 $$dir/obj/Vrefcache_tb > $$dir/run.log 2>&1; \
	  grep "^LANES\|^UNIT\|^ERROR" $$dir/run.log | head -5; \
	  grep -q "^UNIT PASS" $$dir/run.log && ! grep -q "UNIT FAIL\|^ERROR\|%Error" $$dir/run.log || { echo "unit-refcache FAIL at LANES $$lanes"; exit 1; }; \
	done
	@echo "unit-refcache PASS"
