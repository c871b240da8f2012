# obmc: bench, model, unit tests and the flow through placement
.DEFAULT_GOAL := placed
.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan scan pdn global placed check-floorplan check-floorplan-bad early bench-signoff ci clean-flow

-include tb/bench.mk
-include murphi/model.mk
-include $(wildcard tests/unit/*/unit.mk)
-include flow/stages.mk
-include flow/views.mk
-include flow/recover.mk
-include scripts/reports.mk
-include tb/gatesim.mk
-include tb/pipeline.mk

FLOW := build/flow
OBMC := build/obmc
LOGS := $(FLOW)/logs
OPENROAD := openroad -no_init -exit
export NUM_CORES := 8

# RTL_FILES may name other sources (a stand-in top); by default synthesis reads rtl/*.sv.
RTL_FILES ?=
export RTL_FILES
RTL := $(if $(RTL_FILES),$(RTL_FILES),$(sort $(wildcard rtl/*.sv)))

FLOW_COMMON := flow/settings.tcl flow/setup.tcl constraints/func.sdc constraints/common.sdc

# A stage reruns only when the content of its inputs changes: each stamp holds the hash of its inputs,
# and is rewritten only when that hash differs.
define stamp
	@mkdir -p $(FLOW) $(LOGS)
	@echo "$(RTL_FILES)" | cat - $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one tool invocation into its log, with its time, and shows the tail on failure.
define run
	@echo "stage $(1)"
	@start=$$(date +%s); $(2) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW)/times.txt
endef

$(FLOW)/synth.sha: FORCE
	$(call stamp,flow/synth.tcl flow/settings.tcl $(RTL))
$(OBMC)/synth.v: $(FLOW)/synth.sha
	$(call run,synth,yosys -c flow/synth.tcl)

$(FLOW)/floorplan.sha: $(OBMC)/synth.v FORCE
	$(call stamp,$(OBMC)/synth.v flow/floorplan.tcl $(FLOW_COMMON))
$(OBMC)/floorplan.odb: $(FLOW)/floorplan.sha
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW)/scan.sha: $(OBMC)/floorplan.odb FORCE
	$(call stamp,$(OBMC)/floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON))
$(OBMC)/scan.odb: $(FLOW)/scan.sha
	$(call run,scan,$(OPENROAD) flow/scan_swap.tcl)

$(FLOW)/pdn.sha: $(OBMC)/scan.odb FORCE
	$(call stamp,$(OBMC)/scan.odb flow/pdn.tcl $(FLOW_COMMON))
$(OBMC)/pdn.odb: $(FLOW)/pdn.sha
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW)/global.sha: $(OBMC)/pdn.odb FORCE
	$(call stamp,$(OBMC)/pdn.odb flow/place_global.tcl $(FLOW_COMMON))
$(OBMC)/repaired.odb: $(FLOW)/global.sha
	$(call run,global,$(OPENROAD) flow/place_global.tcl)

$(FLOW)/placed.sha: $(OBMC)/repaired.odb FORCE
	$(call stamp,$(OBMC)/repaired.odb flow/place_detail.tcl flow/place_shift.tcl flow/scan_stitch.tcl flow/report_mode.tcl flow/picture.py constraints/shift.sdc $(FLOW_COMMON))
$(OBMC)/placed.odb: $(FLOW)/placed.sha
	$(call run,placed,$(OPENROAD) flow/place_detail.tcl)
	$(call run,placed.scan_enable,$(OPENROAD) flow/place_shift.tcl)
	$(call run,placed.func,MODE=func $(OPENROAD) flow/report_mode.tcl)
	$(call run,placed.shift,MODE=shift $(OPENROAD) flow/report_mode.tcl)
	$(call run,picture,klayout -zz -r flow/picture.py -rd def=$(OBMC)/placed.def -rd png=$(FLOW)/reports/placed.png -rd lefs="$(PICTURE_LEFS)")

PLATFORM := $(FLOW_HOME)/platforms/asap7
PICTURE_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram_256x64.lef

synth: $(OBMC)/synth.v
floorplan: $(OBMC)/floorplan.odb
scan: $(OBMC)/scan.odb
pdn: $(OBMC)/pdn.odb
global: $(OBMC)/repaired.odb
placed: $(OBMC)/placed.odb

# Floorplan and scan rules on the placed design, and the same check on a damaged copy, which must fail
check-floorplan: $(OBMC)/placed.odb
	$(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-bad: $(OBMC)/placed.odb
	$(OPENROAD) tests/cases/floorplan_damaged.tcl > $(LOGS)/damaged.log 2>&1 || { tail -20 $(LOGS)/damaged.log; exit 1; }
	@if ODB=$(FLOW)/damaged.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_damaged.log 2>&1; then \
	  echo "floorplan check passed a damaged database"; exit 1; fi
	@for rule in "FAIL pins: .*out_valid on M4" "FAIL macros: .*MY, planned R0" "FAIL keep_outs"; do \
	  grep -q "check_floorplan: $$rule" $(LOGS)/check_damaged.log || { echo "floorplan check missed: $$rule"; exit 1; }; done
	@echo "floorplan check fails on the damaged database, as it must"

early: $(OBMC)/placed.odb
	signoff run signoff/obmc.toml -j $(NUM_CORES) --early $(OBMC)/placed.odb --out build/signoff/early

bench-signoff:
	signoff run signoff/obmc.toml -j $(BENCH_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

# CI: the bench side runs beside the flow on its own cores, every step runs, and the closing line counts them.
BENCH_CORES := 4
CI_STEPS := placed early check-floorplan check-floorplan-bad
CI_BENCH_STEPS := bench-signoff bench-large-reference unit-front-regs unit-front-regs-reset unit-front-regs-reset-delay
ci:
	@mkdir -p $(LOGS); start=$$(date +%s); passed=0; failed=0; \
	( for step in $(CI_BENCH_STEPS); do \
	    if $(MAKE) --no-print-directory $$step > $(LOGS)/ci-$$step.log 2>&1; then echo "step $$step: pass"; \
	    else echo "step $$step: FAIL"; fi; \
	  done > $(LOGS)/ci-bench-steps.txt ) & bench=$$!; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "step $$step: pass"; \
	  else failed=$$((failed + 1)); echo "step $$step: FAIL"; fi; \
	done; \
	wait $$bench; \
	for step in $(CI_BENCH_STEPS); do \
	  tail -3 $(LOGS)/ci-$$step.log; \
	  if grep -qx "step $$step: pass" $(LOGS)/ci-bench-steps.txt; then passed=$$((passed + 1)); echo "step $$step: pass"; \
	  else failed=$$((failed + 1)); tail -30 $(LOGS)/ci-$$step.log; echo "step $$step: FAIL"; fi; \
	done; \
	echo "ci took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

clean-flow:
	rm -rf $(FLOW) $(OBMC)
