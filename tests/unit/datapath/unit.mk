# Interpolator and blender unit test: make -f tests/unit/datapath/unit.mk unit-datapath
DATAPATH_BUILD ?= build/datapath/unit
DATAPATH_STEPS ?= 1500
DATAPATH_SEED ?= 1
DATAPATH_RTL := rtl/obmc_pkg.sv rtl/obmc_clock_gate.sv tb/models/ICGx2_ASAP7_75t_R.sv \
  $(wildcard rtl/obmc_interp*.sv) rtl/obmc_blend_lane.sv rtl/obmc_blender.sv

.PHONY: unit-datapath unit-datapath-lint

unit-datapath: unit-datapath-lint
	set -e; for lanes in 2 4 8; do \
	  rm -rf $(DATAPATH_BUILD)/lanes$$lanes; \
	  mkdir -p $(DATAPATH_BUILD)/lanes$$lanes/vectors; \
	  python3 tests/unit/datapath/golden.py $$lanes $(DATAPATH_STEPS) $(DATAPATH_SEED) \
	    $(DATAPATH_BUILD)/lanes$$lanes/vectors; \
	  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
	    -GLANES=$$lanes -GVECTORS='"$(DATAPATH_BUILD)/lanes'$$lanes'/vectors"' \
	    --top-module tb_datapath --Mdir $(DATAPATH_BUILD)/lanes$$lanes/obj \
	    $(DATAPATH_RTL) tests/unit/datapath/tb_datapath.sv > $(DATAPATH_BUILD)/lanes$$lanes/build.log 2>&1 \
	    || { tail -20 $(DATAPATH_BUILD)/lanes$$lanes/build.log; exit 1; }; \
	  $(DATAPATH_BUILD)/lanes$$lanes/obj/Vtb_datapath | tee $(DATAPATH_BUILD)/lanes$$lanes/run.log; \
	  grep -q '^PASS' $(DATAPATH_BUILD)/lanes$$lanes/run.log; \
	done

# Only the package's own unused constants are allowed to warn.
unit-datapath-lint:
	command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }
	set -e; for lanes in 2 4 8; do \
	  for top in obmc_interp obmc_blender; do \
	    verilator --lint-only -Wall -GLANES=$$lanes --top-module $$top $(DATAPATH_RTL) \
	      2>&1 | grep '^%' | grep -v -e 'UNUSEDPARAM' -e 'Exiting due to' | tee /dev/stderr | { ! grep -q .; }; \
	  done; \
	done
