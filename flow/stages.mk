# obmc: clock tree, routing, finish, GDS and the whole sign-off run, from the placed database
.PHONY: cts groute route eco final gds final-report signoff signoff-scripts

# Included ahead of the Makefile's own settings, so the paths that name targets are set here too.
FLOW ?= build/flow
OBMC ?= build/obmc
ROUTE := $(FLOW)/route
ROUTE_COMMON = flow/clock_report.tcl $(FLOW_COMMON)
KLAYOUT := klayout -zz
SIGNOFF := signoff

# The project's own sign-off scripts, each a make target
SIGNOFF_SCRIPTS := pipeline-check pipeline-check-bad scan-shift scan-shift-bad xcheck xcheck-bad \
  utilization utilization-bad clock-tree clock-tree-bad vt-mix vt-mix-bad
SIGNOFF_ECO_SCRIPTS := vt-mix-recovered vt-mix-recovered-bad scan-shift-recovered views-check views-check-bad

# As run in the Makefile, with the log and times in the route area
define route_run
	@echo "stage $(1)"
	@mkdir -p $(ROUTE)/logs
	@start=$$(date +%s); $(2) > $(ROUTE)/logs/$(1).log 2>&1 || { tail -40 $(ROUTE)/logs/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ROUTE)/times.txt
endef

$(ROUTE)/cts.sha: $(OBMC)/placed.odb FORCE
	@mkdir -p $(ROUTE)
	$(call stamp,$(OBMC)/placed.odb flow/cts.tcl flow/sram_clocks.tcl $(ROUTE_COMMON))
$(OBMC)/cts.odb: $(ROUTE)/cts.sha
	$(call route_run,cts,$(OPENROAD) flow/cts.tcl)

$(ROUTE)/groute.sha: $(OBMC)/cts.odb FORCE
	@mkdir -p $(ROUTE)
	$(call stamp,$(OBMC)/cts.odb flow/route_retap.tcl flow/route_global.tcl flow/congestion.tcl flow/sram_clocks.tcl $(ROUTE_COMMON))
$(OBMC)/groute.odb: $(ROUTE)/groute.sha
	$(call route_run,groute.retap,$(OPENROAD) flow/route_retap.tcl)
	$(call route_run,groute,$(OPENROAD) flow/route_global.tcl)

$(ROUTE)/route.sha: $(OBMC)/groute.odb FORCE
	@mkdir -p $(ROUTE)
	$(call stamp,$(OBMC)/groute.odb flow/route_detail.tcl $(ROUTE_COMMON))
$(OBMC)/routed.odb: $(ROUTE)/route.sha
	$(call route_run,route,$(OPENROAD) flow/route_detail.tcl)

$(ROUTE)/eco.sha: $(OBMC)/routed.odb FORCE
	@mkdir -p $(ROUTE)
	$(call stamp,$(OBMC)/routed.odb flow/eco.tcl flow/eco_apply.tcl $(ROUTE_COMMON))
$(OBMC)/eco.odb: $(ROUTE)/eco.sha
	$(call route_run,eco,$(OPENROAD) flow/eco.tcl)
	$(call route_run,eco.apply,$(OPENROAD) flow/eco_apply.tcl)

$(ROUTE)/final.sha: $(OBMC)/eco.odb FORCE
	@mkdir -p $(ROUTE)
	$(call stamp,$(OBMC)/eco.odb flow/finish.tcl $(ROUTE_COMMON))
$(OBMC)/final.odb: $(ROUTE)/final.sha
	$(call route_run,final,$(OPENROAD) flow/finish.tcl)
$(OBMC)/final.def $(OBMC)/final.v: $(OBMC)/final.odb

$(ROUTE)/gds.sha: $(OBMC)/final.odb FORCE
	@mkdir -p $(ROUTE)
	$(call stamp,$(OBMC)/final.def flow/gds.py)
$(OBMC)/final.gds: $(ROUTE)/gds.sha
	$(call route_run,gds,$(KLAYOUT) -r flow/gds.py -rd def=$(OBMC)/final.def -rd gds=$@ -rd lefs="$(PICTURE_LEFS)" \
	  -rd cells="$(foreach vt,R L SL SRAM,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" -rd lyt=$(PLATFORM)/KLayout/asap7.lyt)

# Timing and clocks of the final layout on extracted parasitics, outside the path to sign-off
$(ROUTE)/final.report.sha: $(OBMC)/final.odb FORCE
	$(call stamp,$(OBMC)/final.odb flow/final_report.tcl $(ROUTE_COMMON))
$(ROUTE)/reports/final.clocks.rpt: $(ROUTE)/final.report.sha
	$(call route_run,final.report,$(OPENROAD) flow/final_report.tcl)

cts: $(OBMC)/cts.odb
groute: $(OBMC)/groute.odb
route: $(OBMC)/routed.odb
eco: $(OBMC)/eco.odb
final: $(OBMC)/final.odb
gds: $(OBMC)/final.gds
final-report: $(ROUTE)/reports/final.clocks.rpt

# Both sign-off levels, the closed block and its leakage-recovered copy, each started in the background
# as soon as its layout is built, and the project's own scripts run beside them. The target fails on a
# verdict other than PASS or OPEN, on a missing verdict line, or on any script that fails. Failures are
# collected in a file, so the line that calls make for the scripts does nothing else: make -n runs such
# a line. SIGNOFF_FLAGS=--record writes each level's rows of runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 7
SIGNOFF_LEVELS := obmc obmc_eco

signoff_start = ( $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$(1); \
  echo $$? > $(ROUTE)/signoff.$(1).code ) > $(ROUTE)/logs/signoff.$(1).log 2>&1 < /dev/null & echo "signoff $(1) started"

signoff: $(OBMC)/final.gds
	@mkdir -p $(ROUTE)/logs
	@rm -f $(ROUTE)/signoff.failed $(ROUTE)/signoff.*.code
	@$(call signoff_start,obmc)
	@( $(MAKE) --no-print-directory recover-gds views; echo $$? > $(ROUTE)/signoff.recover.code ) > $(ROUTE)/logs/signoff.recover.log 2>&1 < /dev/null &
	@$(MAKE) --no-print-directory signoff-scripts SCRIPTS="$(SIGNOFF_SCRIPTS)"
	@while [ ! -e $(ROUTE)/signoff.recover.code ]; do sleep 20; done; \
	if [ "$$(cat $(ROUTE)/signoff.recover.code)" = 0 ]; then $(call signoff_start,obmc_eco); else \
	  tail -20 $(ROUTE)/logs/signoff.recover.log; echo "recovery or views" >> $(ROUTE)/signoff.failed; echo 1 > $(ROUTE)/signoff.obmc_eco.code; fi
	@$(MAKE) --no-print-directory signoff-scripts SCRIPTS="$(SIGNOFF_ECO_SCRIPTS)"
	@for level in $(SIGNOFF_LEVELS); do \
	  while [ ! -e $(ROUTE)/signoff.$$level.code ]; do sleep 20; done; code=$$(cat $(ROUTE)/signoff.$$level.code); \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(ROUTE)/logs/signoff.$$level.log | tail -1); \
	  echo "$${verdict:-signoff $$level printed no verdict (exit $$code)}"; \
	  case "$$verdict" in \
	    "SIGNOFF PASS"*|"SIGNOFF OPEN"*) test "$$code" = 0 || echo "signoff $$level exit $$code" >> $(ROUTE)/signoff.failed ;; \
	    *) tail -30 $(ROUTE)/logs/signoff.$$level.log; echo "signoff $$level: $${verdict:-no verdict}" >> $(ROUTE)/signoff.failed ;; \
	  esac; \
	done
	@test ! -e $(ROUTE)/signoff.failed || { cat $(ROUTE)/signoff.failed; exit 1; }

# Each script into its log; a failure is added to the list of the signoff target
signoff-scripts:
	@for script in $(SCRIPTS); do \
	  if $(MAKE) --no-print-directory $$script > $(ROUTE)/logs/script.$$script.log 2>&1; then echo "script $$script: pass"; \
	  else tail -20 $(ROUTE)/logs/script.$$script.log; echo "script $$script: FAIL"; echo "script $$script" >> $(ROUTE)/signoff.failed; fi; \
	done
