# Gate-level checks of the netlist: make -f tb/gatesim.mk scan-shift xcheck, each with a -bad run that must fail
.PHONY: scan-shift scan-shift-bad xcheck xcheck-bad
.DELETE_ON_ERROR:

GATESIM := build/gatesim
GATE_NETLIST ?= build/obmc/final.v
SCAN_CHAIN_REPORT ?= build/flow/reports/scan_chains.rpt
GATESIM_TIMEOUT := 900

GATESIM_MODELS := $(GATESIM)/cells.v
GATESIM_PORTS := $(GATESIM)/cells.json
GATESIM_KIT := $(GATESIM)/kit
GATESIM_KIT_MODELS := $(sort $(wildcard tb/models/*.sv)) $(foreach vt,L SL,$(GATESIM_KIT)/ICGx2_ASAP7_75t_$(vt).sv)
GATESIM_MODEL_DIRS := tb/models $(GATESIM_KIT)
GATE_WORK := $(GATESIM)/$(basename $(notdir $(GATE_NETLIST)))

# Verilator settles the zero-delay clock tree before it triggers the flops, so the flop models go without
# their clock-to-Q delay there. With the delay the C++ model is six times larger and takes 15 minutes to build.
GATESIM_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-TIMESCALEMOD +define+CELL_CLK_TO_Q= -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" --top-module scan_shift_tb
GATESIM_ICARUS := iverilog -g2012 -s xcheck_tb

$(GATESIM_MODELS): scripts/cell_models.tcl flow/settings.tcl
	@mkdir -p $(GATESIM)
	MODELS=$@ PORTS=$(GATESIM_PORTS) yosys -q -l $(GATESIM)/cells.log -c scripts/cell_models.tcl \
	  || { tail -20 $(GATESIM)/cells.log; exit 1; }
$(GATESIM_PORTS): $(GATESIM_MODELS)

# The timing ECO may swap a clock gate to another Vt. Every flavour has the function and pins of the
# kit's R model, so the other models are that one renamed.
$(GATESIM_KIT)/ICGx2_ASAP7_75t_%.sv: tb/models/ICGx2_ASAP7_75t_R.sv
	@mkdir -p $(GATESIM_KIT)
	sed 's/\bICGx2_ASAP7_75t_R\b/ICGx2_ASAP7_75t_$*/' $< > $@
	@grep -q '^module ICGx2_ASAP7_75t_$* ' $@ || { echo "no module ICGx2_ASAP7_75t_$* in $@"; rm -f $@; exit 1; }

# A netlist of any database of the flow, such as build/gatesim/placed.v from build/obmc/placed.odb
$(GATESIM)/%.v: build/obmc/%.odb scripts/write_netlist.tcl flow/settings.tcl
	@mkdir -p $(GATESIM)
	ODB=$< NETLIST=$@ openroad -no_init -exit scripts/write_netlist.tcl > $(GATESIM)/$*.netlist.log 2>&1 \
	  || { tail -20 $(GATESIM)/$*.netlist.log; exit 1; }

# Wrapper, chain table, probes and both simulations of one netlist: $(1) work folder, $(2) netlist
define gatesim_netlist
$(1)/obmc_gate.sv: $(2) $(GATESIM_MODELS) $(GATESIM_KIT_MODELS) scripts/gate_netlist.py $(SCAN_CHAIN_REPORT)
	@mkdir -p $(1)
	python3 scripts/gate_netlist.py --netlist $(2) --ports $(GATESIM_PORTS) --models $(GATESIM_MODEL_DIRS) --chain-report $(SCAN_CHAIN_REPORT) \
	  --out $(1) > $(1)/netlist.log 2>&1 || { cat $(1)/netlist.log; exit 1; }
$(1)/chains.txt $(1)/probes.svh: $(1)/obmc_gate.sv

$(1)/scan/obj/scan_shift: $(1)/obmc_gate.sv $(2) $(GATESIM_MODELS) $(GATESIM_KIT_MODELS) tb/scan_shift_tb.sv
	@mkdir -p $(1)/scan
	$(GATESIM_VERILATOR) -Mdir $(1)/scan/obj -o scan_shift $(GATESIM_MODELS) $(GATESIM_KIT_MODELS) $(1)/obmc_gate.sv \
	  $(2) tb/scan_shift_tb.sv > $(1)/scan/build.log 2>&1 || { grep -m 20 -e '%Error' $(1)/scan/build.log; exit 1; }

$(1)/xcheck/xcheck.vvp: $(1)/obmc_gate.sv $(1)/probes.svh $(2) $(GATESIM_MODELS) $(GATESIM_KIT_MODELS) tb/xcheck_tb.sv
	@mkdir -p $(1)/xcheck
	$(GATESIM_ICARUS) -I $(1) -o $$@ $(GATESIM_MODELS) $(GATESIM_KIT_MODELS) $(1)/obmc_gate.sv $(2) tb/xcheck_tb.sv \
	  > $(1)/xcheck/build.log 2>&1 || { head -20 $(1)/xcheck/build.log; exit 1; }
endef

$(eval $(call gatesim_netlist,$(GATE_WORK),$(GATE_NETLIST)))
$(eval $(call gatesim_netlist,$(GATE_WORK)_scan_damaged,$(GATE_WORK)_scan_damaged.v))
$(eval $(call gatesim_netlist,$(GATE_WORK)_xcheck_damaged,$(GATE_WORK)_xcheck_damaged.v))

# Runs a simulation into its log and prints its report lines and time.
# $(1) name, $(2) command, $(3) log, $(4) line pattern. The shell variable code keeps the exit status.
GATESIM_RUN = start=$$(date +%s); timeout $(GATESIM_TIMEOUT) $(2) > $(3) 2>&1; code=$$?; \
	grep -E -e '$(4)' $(3); \
	echo "$(1): exit $$code, $$(( $$(date +%s) - start )) s, log $(3)"

# Each expected line of a damaged run must be in its log.
GATESIM_EXPECT = while read -r line; do \
	  grep -E -q -e "$$line" $(2) || { echo "$(1) missed: $$line"; exit 1; }; \
	done < $(3)

scan-shift: $(GATE_WORK)/scan/obj/scan_shift
	@$(call GATESIM_RUN,scan-shift,$< +chains=$(GATE_WORK)/chains.txt,$(GATE_WORK)/scan/run.log,^scan-shift|^SCAN SHIFT|%Error); \
	test $$code -eq 0 && grep -q '^SCAN SHIFT PASS' $(GATE_WORK)/scan/run.log

$(GATE_WORK)_scan_damaged.v: $(GATE_NETLIST) $(GATESIM_MODELS) $(GATESIM_KIT_MODELS) tests/cases/gatesim_scan_damaged.py scripts/gate_netlist.py
	python3 tests/cases/gatesim_scan_damaged.py --netlist $< --ports $(GATESIM_PORTS) --models $(GATESIM_MODEL_DIRS) --out $@ \
	  --expect $(GATE_WORK)_scan_damaged.expect

scan-shift-bad: $(GATE_WORK)_scan_damaged/scan/obj/scan_shift
	@$(call GATESIM_RUN,scan-shift-bad,$< +chains=$(GATE_WORK)_scan_damaged/chains.txt,$(GATE_WORK)_scan_damaged/scan/run.log,FAIL|^SCAN SHIFT|%Error); \
	if test $$code -eq 0 && grep -q '^SCAN SHIFT PASS' $(GATE_WORK)_scan_damaged/scan/run.log; then \
	  echo "scan-shift passed a damaged netlist"; exit 1; fi
	@$(call GATESIM_EXPECT,scan-shift,$(GATE_WORK)_scan_damaged/scan/run.log,$(GATE_WORK)_scan_damaged.expect)
	@echo "scan-shift fails on the damaged netlist, as it must"

xcheck: $(GATE_WORK)/xcheck/xcheck.vvp
	@$(call GATESIM_RUN,xcheck,vvp -n $<,$(GATE_WORK)/xcheck/run.log,^xcheck: FAIL|^FIGURE|^XCHECK|rror); \
	test $$code -eq 0 && grep -q '^XCHECK PASS' $(GATE_WORK)/xcheck/run.log

$(GATE_WORK)_xcheck_damaged.v: $(GATE_NETLIST) $(GATESIM_MODELS) $(GATESIM_KIT_MODELS) tests/cases/gatesim_xcheck_damaged.py scripts/gate_netlist.py
	python3 tests/cases/gatesim_xcheck_damaged.py --netlist $< --ports $(GATESIM_PORTS) --models $(GATESIM_MODEL_DIRS) --out $@ \
	  --expect $(GATE_WORK)_xcheck_damaged.expect

xcheck-bad: $(GATE_WORK)_xcheck_damaged/xcheck/xcheck.vvp
	@$(call GATESIM_RUN,xcheck-bad,vvp -n $<,$(GATE_WORK)_xcheck_damaged/xcheck/run.log,^xcheck: FAIL|^XCHECK|rror); \
	if test $$code -eq 0 && grep -q '^XCHECK PASS' $(GATE_WORK)_xcheck_damaged/xcheck/run.log; then \
	  echo "xcheck passed a damaged netlist"; exit 1; fi
	@$(call GATESIM_EXPECT,xcheck,$(GATE_WORK)_xcheck_damaged/xcheck/run.log,$(GATE_WORK)_xcheck_damaged.expect)
	@echo "xcheck fails on the damaged netlist, as it must"
