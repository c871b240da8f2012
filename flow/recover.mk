# obmc: leakage recovery on the closed database, its GDS, and the Vt mix of the recovered database
.PHONY: recover recover-gds vt-mix-recovered vt-mix-recovered-bad damaged-vt scan-shift-recovered

OBMC_ECO ?= build/obmc_eco

$(ROUTE)/recover.sha: $(OBMC)/final.odb FORCE
	@mkdir -p $(ROUTE)
	$(call stamp,$(OBMC)/final.odb flow/recover.tcl constraints/shift.sdc $(ROUTE_COMMON))
$(OBMC_ECO)/final.odb: $(ROUTE)/recover.sha
	$(call route_run,recover,$(OPENROAD) flow/recover.tcl)
$(OBMC_ECO)/final.def $(OBMC_ECO)/final.v: $(OBMC_ECO)/final.odb

# A swap keeps every wire, so only the GDS is written again.
$(ROUTE)/recover.gds.sha: $(OBMC_ECO)/final.odb FORCE
	@mkdir -p $(ROUTE)
	$(call stamp,$(OBMC_ECO)/final.def flow/gds.py)
$(OBMC_ECO)/final.gds: $(ROUTE)/recover.gds.sha
	$(call route_run,recover.gds,$(KLAYOUT) -r flow/gds.py -rd def=$(OBMC_ECO)/final.def -rd gds=$@ -rd lefs="$(PICTURE_LEFS)" \
	  -rd cells="$(foreach vt,R L SL SRAM,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" -rd lyt=$(PLATFORM)/KLayout/asap7.lyt)

recover: $(OBMC_ECO)/final.odb
recover-gds: $(OBMC_ECO)/final.gds

# The recovered database is held to the Vt limits.
vt-mix-recovered:
	@$(MAKE) --no-print-directory vt-mix REPORT_ODB=$(OBMC_ECO)/final.odb VT_MIX_ENFORCE=1

# Scan shift through every chain of the recovered netlist, in a work area of its own
scan-shift-recovered: $(OBMC_ECO)/final.v
	@$(MAKE) --no-print-directory scan-shift GATE_NETLIST=$(OBMC_ECO)/final.v GATESIM=build/gatesim/recovered

# A copy of the recovered database with every logic cell in SLVT, which must fail the limits
VT_DAMAGED := build/flow/vt_mix_damaged.odb
damaged-vt:
	@mkdir -p $(REPORT_LOGS)
	REPORT_ODB=$(OBMC_ECO)/final.odb DAMAGED_ODB=$(VT_DAMAGED) $(REPORT_OPENROAD) tests/cases/vt_mix_damaged.tcl \
	  > $(REPORT_LOGS)/vt_mix_damaged.log 2>&1 || { tail -20 $(REPORT_LOGS)/vt_mix_damaged.log; exit 1; }

vt-mix-recovered-bad: damaged-vt
	$(call report_must_fail,vt_mix_recovered,$(VT_MIX_ENV) REPORT_ODB=$(VT_DAMAGED) VT_MIX_ENFORCE=1,vt_mix,SLVT .* is above $(VT_MIX_MAX_SLVT_PCT)%; RVT .* is below $(VT_MIX_MIN_RVT_PCT)%)
	$(call report_must_fail,vt_mix_recovered_no_database,$(VT_MIX_ENV) REPORT_ODB=$(OBMC_ECO)/missing.odb VT_MIX_ENFORCE=1,vt_mix,no database $(OBMC_ECO)/missing.odb)
