# obmc: views for chip integration from the final database, and their check against the block's own timing
.PHONY: views views-release views-check views-check-bad

# The release's views come from the leakage-recovered database; VIEWS_ODB=build/obmc/final.odb takes the
# flow's own.
VIEWS_ODB ?= build/obmc_eco/final.odb
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 4
VIEWS_BAD = $(VIEWS_DIR)/bad
VIEWS_OPENROAD = VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_THREADS=$(VIEWS_THREADS) openroad -no_init -exit
VIEWS_INPUTS = $(VIEWS_DIR)/obmc.lef flow/views.tcl flow/settings.tcl constraints/func.sdc constraints/common.sdc

# Port arcs of a view may differ from the block's own timing by this much, in ps. Setup and hold come
# out of the same search and agreed to 0.001 ps. A clock-to-output table takes the port's load on the
# driver alone and leaves out the net's own wire, which made it 0.4 to 2.9 ps early at SS (run 014).
# A driving cell on clk moves every arc by about 25 ps.
VIEWS_TOLERANCE_PS ?= 0.5
VIEWS_OUTPUT_TOLERANCE_PS ?= 5

define views_run
	@echo "views $(1)"
	@mkdir -p $(VIEWS_DIR)/logs
	@start=$$(date +%s); $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -40 $(VIEWS_DIR)/logs/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(VIEWS_DIR)/times.txt
endef

# The source database's name, rewritten only when it changes, so that pointing VIEWS_ODB elsewhere
# builds the views again
$(VIEWS_DIR)/source: FORCE
	@mkdir -p $(VIEWS_DIR)
	@echo "$(VIEWS_ODB)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Abstract, netlist and SPEF of SS, TT and FF
$(VIEWS_DIR)/obmc.lef: $(VIEWS_ODB) $(VIEWS_DIR)/source flow/views_abstract.tcl flow/settings.tcl
	$(call views_run,abstract,$(VIEWS_OPENROAD) flow/views_abstract.tcl)
$(VIEWS_DIR)/obmc.v $(VIEWS_DIR)/SS.spef $(VIEWS_DIR)/TT.spef $(VIEWS_DIR)/FF.spef: $(VIEWS_DIR)/obmc.lef

# Timing views of mode func, each in a session with its one corner, and the SDC of each session
$(VIEWS_DIR)/obmc_ss.lib: $(VIEWS_INPUTS)
	$(call views_run,func_ss,VIEWS_CORNER=SS VIEWS_MODE=func VIEWS_SDC=$(VIEWS_DIR)/obmc_func_ss.sdc VIEWS_LIBERTY=$@ $(VIEWS_OPENROAD) flow/views.tcl)
$(VIEWS_DIR)/obmc_func_ss.sdc: $(VIEWS_DIR)/obmc_ss.lib

$(VIEWS_DIR)/obmc_ff.lib: $(VIEWS_INPUTS)
	$(call views_run,func_ff,VIEWS_CORNER=FF VIEWS_MODE=func VIEWS_SDC=$(VIEWS_DIR)/obmc_func_ff.sdc VIEWS_LIBERTY=$@ $(VIEWS_OPENROAD) flow/views.tcl)
$(VIEWS_DIR)/obmc_func_ff.sdc: $(VIEWS_DIR)/obmc_ff.lib

# SDC of mode shift, which has no timing view
$(VIEWS_DIR)/obmc_shift_ss.sdc: $(VIEWS_INPUTS) constraints/shift.sdc
	$(call views_run,shift_ss,VIEWS_CORNER=SS VIEWS_MODE=shift VIEWS_SDC=$@ $(VIEWS_OPENROAD) flow/views.tcl)

$(VIEWS_DIR)/obmc_shift_ff.sdc: $(VIEWS_INPUTS) constraints/shift.sdc
	$(call views_run,shift_ff,VIEWS_CORNER=FF VIEWS_MODE=shift VIEWS_SDC=$@ $(VIEWS_OPENROAD) flow/views.tcl)

views: $(VIEWS_DIR)/obmc.lef $(VIEWS_DIR)/obmc.v $(VIEWS_DIR)/obmc_ss.lib $(VIEWS_DIR)/obmc_ff.lib \
  $(VIEWS_DIR)/obmc_shift_ss.sdc $(VIEWS_DIR)/obmc_shift_ff.sdc
	@ls -l $^ $(VIEWS_DIR)/*.spef $(VIEWS_DIR)/obmc_func_*.sdc

# The abstract and the two timing views of a release are committed; sign-off compares them with the
# ones built here (signoff help project, rebuilt).
views-release: views
	@mkdir -p views
	cp $(VIEWS_DIR)/obmc.lef $(VIEWS_DIR)/obmc_ss.lib $(VIEWS_DIR)/obmc_ff.lib views/

# The block's own port timing at each corner of a view
$(VIEWS_DIR)/check/timing_%.txt: $(VIEWS_DIR)/obmc.lef scripts/views_timing.tcl flow/settings.tcl constraints/func.sdc constraints/common.sdc
	@mkdir -p $(VIEWS_DIR)/check
	$(call views_run,timing_$*,VIEWS_CORNER=$$(echo $* | tr a-z A-Z) VIEWS_TIMING=$@ $(VIEWS_OPENROAD) scripts/views_timing.tcl)

VIEWS_CHECK = python3 scripts/views_check.py --tolerance $(VIEWS_TOLERANCE_PS) --output-tolerance $(VIEWS_OUTPUT_TOLERANCE_PS)

views-check: $(foreach corner,ss ff,$(VIEWS_DIR)/obmc_$(corner).lib $(VIEWS_DIR)/check/timing_$(corner).txt)
	@status=0; for corner in ss ff; do \
	  $(VIEWS_CHECK) $(VIEWS_DIR)/obmc_$$corner.lib $(VIEWS_DIR)/check/timing_$$corner.txt $(VIEWS_DIR)/obmc_func_$$corner.sdc || status=1; \
	done; exit $$status

# The check on damaged inputs: case name, the checker's arguments, and the message it must print
define views_must_fail
	@if $(VIEWS_CHECK) $(2) > $(VIEWS_BAD)/$(1).log 2>&1; then cat $(VIEWS_BAD)/$(1).log; echo "views check passed a damaged input: $(1)"; exit 1; fi
	@grep -q "^views_check: FAIL" $(VIEWS_BAD)/$(1).log && grep -q "^views_check: .*$(3)" $(VIEWS_BAD)/$(1).log || { \
	  tail -5 $(VIEWS_BAD)/$(1).log; echo "views check failed without '$(3)': $(1)"; exit 1; }
	@echo "views check fails on $(1), as it must: $$(grep -m 1 '^views_check: FAIL' $(VIEWS_BAD)/$(1).log)"
endef

VIEWS_GOOD = $(VIEWS_DIR)/obmc_ss.lib $(VIEWS_DIR)/check/timing_ss.txt $(VIEWS_DIR)/obmc_func_ss.sdc

views-check-bad: $(VIEWS_GOOD)
	@mkdir -p $(VIEWS_BAD)
	python3 tests/cases/views_damaged.py $(VIEWS_DIR)/obmc_ss.lib $(VIEWS_BAD)
	@{ cat $(VIEWS_DIR)/obmc_func_ss.sdc; echo "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]"; } > $(VIEWS_BAD)/driving.sdc
	@sed '$$d' $(VIEWS_DIR)/check/timing_ss.txt > $(VIEWS_BAD)/timing_cut.txt
	$(call views_must_fail,arc,$(VIEWS_BAD)/arc.lib $(wordlist 2,3,$(VIEWS_GOOD)),setup_rising cmd_valid rise clk: view)
	$(call views_must_fail,missing,$(VIEWS_BAD)/missing.lib $(wordlist 2,3,$(VIEWS_GOOD)),rising_edge out_valid rise clk is in the block's timing and missing)
	$(call views_must_fail,unparsed,$(VIEWS_BAD)/unparsed.lib $(wordlist 2,3,$(VIEWS_GOOD)),unparsed line)
	$(call views_must_fail,no_view,$(VIEWS_BAD)/none.lib $(wordlist 2,3,$(VIEWS_GOOD)),cannot read)
	$(call views_must_fail,driving_cell,$(wordlist 1,2,$(VIEWS_GOOD)) $(VIEWS_BAD)/driving.sdc,sets a driving cell)
	$(call views_must_fail,cut_timing,$(VIEWS_DIR)/obmc_ss.lib $(VIEWS_BAD)/timing_cut.txt $(VIEWS_DIR)/obmc_func_ss.sdc,no end line)
