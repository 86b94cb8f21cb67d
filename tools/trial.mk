# Trial of the head's RTL at another core period, on the frozen floorplan with the release stages' scripts, in a
# folder of its own. It is no release. The layout stages run in a second make with the trial's netlist, layout folder
# and period, which the constraints read from CORE_PERIOD_PS.
TRIAL_PERIOD_PS = 833
TRIAL_DIR = build/tbf/trial
TRIAL_SYNTH_DIR = $(TRIAL_DIR)/synth
TRIAL_LAYOUT_DIR = $(TRIAL_DIR)/layout
TRIAL_PATHS_DIR = $(TRIAL_DIR)/paths
TRIAL_MAKE = $(MAKE) --no-print-directory CORE_PERIOD_PS=$(TRIAL_PERIOD_PS) SYNTH_DIR=$(TRIAL_SYNTH_DIR) \
	LAYOUT_DIR=$(TRIAL_LAYOUT_DIR) NETLIST=$(TRIAL_SYNTH_DIR)/tbf.v

.PHONY: trial trial-routed trial-paths FORCE

# The period is written only when it changes, so that another period rebuilds the trial from synthesis.
$(TRIAL_DIR)/period.txt: FORCE
	mkdir -p $(@D)
	echo $(TRIAL_PERIOD_PS) | cmp -s - $@ || echo $(TRIAL_PERIOD_PS) > $@

# A netlist that synthesis did not time at the trial's clock is deleted with the failed recipe.
$(TRIAL_SYNTH_DIR)/tbf.v: export CORE_PERIOD_PS = $(TRIAL_PERIOD_PS)
$(TRIAL_SYNTH_DIR)/tbf.v: tools/synthesis.tcl constraints/func.sdc design.json $(RTL_FILES) $(TRIAL_DIR)/period.txt
	$(call synthesize,$(TRIAL_SYNTH_DIR),$(RTL_FILES))
	grep -q "clock of $(TRIAL_PERIOD_PS) ps" $(TRIAL_SYNTH_DIR)/synthesis.log \
		|| { echo "trial: synthesis did not time clk_core at $(TRIAL_PERIOD_PS) ps"; exit 1; }

trial: $(TRIAL_DIR)/period.txt
	$(TRIAL_MAKE) $(TRIAL_LAYOUT_DIR)/08_global_route.odb

trial-routed: $(TRIAL_DIR)/period.txt
	$(TRIAL_MAKE) $(TRIAL_LAYOUT_DIR)/11_final.odb

# worst paths by class on the parasitics of the global routes
$(TRIAL_PATHS_DIR)/tbf.v: flow/trial_parasitics.tcl $(ROUTED_SCRIPTS) $(TRIAL_LAYOUT_DIR)/08_global_route.odb
	$(call release_stage,trial_parasitics,$(TRIAL_LAYOUT_DIR),)

$(TRIAL_PATHS_DIR)/worst_paths.log: scripts/worst_paths.tcl scripts/clock_report.tcl $(TRIAL_PATHS_DIR)/tbf.v
	FINAL_DIR=$(TRIAL_PATHS_DIR) SPEF_DIR=$(TRIAL_PATHS_DIR) \
		openroad -no_splash -no_init -exit scripts/worst_paths.tcl > $@.part 2>&1 || { tail -n 20 $@.part; exit 1; }
	mv $@.part $@
	echo "worst paths: $@"

trial-paths: $(TRIAL_DIR)/period.txt
	$(TRIAL_MAKE) $(TRIAL_PATHS_DIR)/worst_paths.log
