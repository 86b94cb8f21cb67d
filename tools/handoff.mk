# the views of release 2.0 by default, of release 3.0 by handoff-3.0
HANDOFF_LAYOUT_DIR = $(R20_LAYOUT_DIR)
HANDOFF_FINAL_DIR = $(R20_FINAL_DIR)
HANDOFF_DIR = $(R20_DIR)/handoff
HANDOFF_FUNC_SDC = $(R20_SDC)
HANDOFF_SETTINGS = $(R20_SETTINGS)
HANDOFF_DESIGN = eco/design_2_0.json
HANDOFF_SDC_NAME = $(basename $(notdir $(HANDOFF_FUNC_SDC)))
HANDOFF_ENV = LAYOUT_DIR=$(HANDOFF_LAYOUT_DIR) RELEASE_SETTINGS=$(HANDOFF_SETTINGS) HANDOFF_SDC=$(HANDOFF_SDC_NAME)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
OPENROAD = openroad -no_splash -exit
STA = sta -no_splash -exit

# Liberty at the sign-off corners, parasitics at those and typical
LIBERTY_CORNERS = SS FF
SPEF_CORNERS = SS FF TT

HANDOFF_SDC = $(patsubst constraints/%,$(HANDOFF_DIR)/sdc/%,$(wildcard constraints/*.sdc))
HANDOFF_VIEWS = $(HANDOFF_DIR)/tbf.gds $(HANDOFF_DIR)/tbf.lef $(HANDOFF_DIR)/tbf.v $(HANDOFF_DIR)/tbf.lvs.v \
	$(foreach corner,$(LIBERTY_CORNERS),$(HANDOFF_DIR)/tbf.$(corner).lib) \
	$(foreach corner,$(SPEF_CORNERS),$(HANDOFF_DIR)/tbf.$(corner).spef) \
	$(HANDOFF_SDC) $(HANDOFF_DIR)/vt_mix.rpt

.PHONY: handoff

handoff: $(HANDOFF_DIR)/readback.txt

# the merged layout that sign-off reads
$(HANDOFF_DIR)/tbf.gds: $(HANDOFF_FINAL_DIR)/tbf.gds
	mkdir -p $(@D)
	cp $< $@

# abstract and netlists from the final database
$(HANDOFF_DIR)/tbf.lef $(HANDOFF_DIR)/tbf.v $(HANDOFF_DIR)/tbf.lvs.v &: flow/handoff.tcl $(LAYOUT_SCRIPTS) \
		$(HANDOFF_LAYOUT_DIR)/11_final.odb
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) $(PNR) flow/handoff.tcl > $(HANDOFF_LOGS)/handoff.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/handoff.log; exit 1; }

# Parasitics come from OpenROAD's own extraction, the one that sign-off runs, since the router's extraction reads
# about 13% more capacitance on the same layout.
$(foreach corner,$(SPEF_CORNERS),$(HANDOFF_DIR)/tbf.$(corner).spef) &: flow/handoff_spef.tcl $(LAYOUT_SCRIPTS) \
		$(HANDOFF_LAYOUT_DIR)/11_final.odb
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) $(OPENROAD) flow/handoff_spef.tcl > $(HANDOFF_LOGS)/spef.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/spef.log; exit 1; }

# The constraints as signed off. They take the port budgets from the sign-off command's at_mean_arrival, so the
# read-back also writes the functional constraints of each corner with those figures resolved.
$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# write_timing_model would count the clock port's driving cell into every arc. The release's own constraints read
# func.sdc, so their views copy reads the views copy of it.
$(HANDOFF_DIR)/sdc/func.views.sdc: constraints/func.sdc
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

ifneq ($(HANDOFF_SDC_NAME),func)
$(HANDOFF_DIR)/sdc/$(HANDOFF_SDC_NAME).views.sdc: $(HANDOFF_FUNC_SDC) $(HANDOFF_DIR)/sdc/func.views.sdc
	sed 's/func\.sdc\]/func.views.sdc]/' $< > $@
	grep -q "func.views.sdc\]" $@
endif

$(HANDOFF_DIR)/tbf.%.lib: flow/handoff_liberty.tcl $(ROUTED_SCRIPTS) $(HANDOFF_LAYOUT_DIR)/11_final.odb \
		$(HANDOFF_DIR)/tbf.%.spef $(HANDOFF_DIR)/sdc/$(HANDOFF_SDC_NAME).views.sdc
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(PNR) flow/handoff_liberty.tcl > $(HANDOFF_LOGS)/liberty_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_LOGS)/liberty_$*.log; exit 1; }

$(HANDOFF_DIR)/vt_mix.rpt: scripts/vt_report.py $(HANDOFF_LAYOUT_DIR)/11_final.odb
	mkdir -p $(@D)
	python3 scripts/vt_report.py $(HANDOFF_FINAL_DIR)/tbf.def --lef $(KIT_LEFS) > $@.part
	mv $@.part $@

# Every read-back runs, and the summary is kept only when all of them pass. The timing views are read back with each
# clock of design.json at its period.
HANDOFF_CLOCKS = $(shell $(subst design.json,$(HANDOFF_DESIGN),$(design)) '[c["port"] + " " + str(c["period_ns"]) for c in d["clocks"]]')
HANDOFF_READBACKS = flow/handoff_readback.tcl flow/handoff_netlist_readback.tcl flow/handoff_spef_readback.tcl
$(HANDOFF_DIR)/readback.txt: $(HANDOFF_VIEWS) $(HANDOFF_READBACKS) $(HANDOFF_DESIGN)
	rm -f $@
	status=0; \
	$(HANDOFF_ENV) HANDOFF_CLOCKS="$(HANDOFF_CLOCKS)" $(OPENROAD) flow/handoff_readback.tcl > $(HANDOFF_LOGS)/readback_lef.log 2>&1 \
		|| status=1; \
	$(HANDOFF_ENV) $(OPENROAD) flow/handoff_netlist_readback.tcl > $(HANDOFF_LOGS)/readback_netlist.log 2>&1 || status=1; \
	for corner in $(SPEF_CORNERS); do \
		$(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_MACROS="$(shell $(design) 'd["macros"]')" \
			$(STA) flow/handoff_spef_readback.tcl > $(HANDOFF_LOGS)/readback_spef_$$corner.log 2>&1 || status=1; \
	done; \
	grep -h "^readback" $(HANDOFF_LOGS)/readback_*.log > $@.part; \
	grep -hE "^tbf (SLVT|RVT) " $(HANDOFF_DIR)/vt_mix.rpt >> $@.part; \
	cat $@.part; \
	if [ $$status -ne 0 ] || grep -q ": FAIL" $@.part; then echo "handoff: a read-back failed, see $(HANDOFF_LOGS)"; exit 1; fi; \
	mv $@.part $@

# release 3.0's views, at its period of 1.0 ns
.PHONY: handoff-3.0

handoff-3.0:
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT_DIR=$(R30_LAYOUT_DIR) HANDOFF_FINAL_DIR=$(R30_FINAL_DIR) \
		HANDOFF_DIR=$(R30_DIR)/handoff HANDOFF_FUNC_SDC=$(R30_SDC) HANDOFF_SETTINGS=$(R30_SETTINGS) HANDOFF_DESIGN=$(R30_DESIGN)
