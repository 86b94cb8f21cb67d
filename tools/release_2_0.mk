# Release 2.0, the 1.2 GHz speed grade: the ungated RTL synthesized at 833 ps and laid out anew by the stages of
# release 1.0 in build/tbf/release_2_0/. Its constraints and settings are committed files, which the layout stages
# read in a second make with the release's netlist and folders on its command line.
R20_DIR = build/tbf/release_2_0
R20_SDC = constraints/func_2_0.sdc
R20_SETTINGS = flow/release_2_0.tcl
R20_SYNTH_DIR = $(R20_DIR)/synth
R20_LAYOUT_DIR = $(R20_DIR)/layout
R20_FINAL_DIR = $(R20_DIR)/final
R20_PATHS_DIR = $(R20_DIR)/paths
R20_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(R20_SYNTH_DIR) LAYOUT_DIR=$(R20_LAYOUT_DIR) \
	FINAL_DIR=$(R20_FINAL_DIR) NETLIST=$(R20_SYNTH_DIR)/tbf.v RELEASE_SETTINGS=$(R20_SETTINGS) FUNC_SDC=$(R20_SDC) \
	PIN_LAYOUT=$(R20_PIN_LAYOUT)

# The pins stay where release 1.2's final layout has them, so that release's database is made first. The release's
# settings name that layout, and make reads it from there for the floorplan's prerequisites.
R20_PIN_LAYOUT := $(shell sed -En 's/^set pin_layout ([^ {}"]+)$$/\1/p' $(R20_SETTINGS))
ifeq ($(R20_PIN_LAYOUT),)
$(error $(R20_SETTINGS) has no line "set pin_layout FILE" for release 2.0's pins)
endif
R20_INPUTS = $(R20_SYNTH_DIR)/tbf.v build/tbf/metal/layout/11_final.odb

.PHONY: synth-2.0 place-2.0 global-route-2.0 paths-2.0 release-2.0

# Synthesis keeps the best of four builds, which at 833 ps gives 47 um2 less cell area than one and room for the
# spare kits within the utilization target. The netlist is deleted with the failed recipe unless synthesis timed
# clk_core at the release's period.
R20_SYNTH_TRIES = 4

$(R20_SYNTH_DIR)/tbf.v: tools/synthesis.tcl $(R20_SDC) constraints/func.sdc eco/design_2_0.json $(UNGATED_RTL_FILES)
	$(call synthesize,$(R20_SYNTH_DIR),$(UNGATED_RTL_FILES),$(R20_SDC),$(R20_SYNTH_TRIES))
	grep -q "clock of 833 ps" $(R20_SYNTH_DIR)/synthesis.log \
		|| { echo "release 2.0: synthesis did not time clk_core at 833 ps"; exit 1; }

synth-2.0: $(R20_SYNTH_DIR)/tbf.v

place-2.0: $(R20_INPUTS)
	$(R20_MAKE) $(R20_LAYOUT_DIR)/06_detail_place.odb

global-route-2.0: $(R20_INPUTS)
	$(R20_MAKE) $(R20_LAYOUT_DIR)/08_global_route.odb

# worst paths by class on the parasitics of the global routes
$(R20_PATHS_DIR)/tbf.v: flow/global_route_parasitics.tcl $(ROUTED_SCRIPTS) $(R20_LAYOUT_DIR)/08_global_route.odb
	$(call release_stage,global_route_parasitics,$(R20_LAYOUT_DIR),)

$(R20_PATHS_DIR)/worst_paths.log: scripts/worst_paths.tcl scripts/clock_report.tcl $(R20_PATHS_DIR)/tbf.v
	FINAL_DIR=$(R20_PATHS_DIR) SPEF_DIR=$(R20_PATHS_DIR) \
		openroad -no_splash -no_init -exit scripts/worst_paths.tcl > $@.part 2>&1 || { tail -n 20 $@.part; exit 1; }
	mv $@.part $@
	echo "worst paths: $@"

paths-2.0: $(R20_INPUTS)
	$(R20_MAKE) $(R20_LAYOUT_DIR)/08_global_route.odb $(R20_PATHS_DIR)/worst_paths.log

release-2.0: $(R20_INPUTS)
	$(R20_MAKE) final

# the own checks of the placed design
floorplan-check-2.0: $(R20_INPUTS)
	$(R20_MAKE) floorplan-check

utilization-2.0: $(R20_INPUTS)
	$(R20_MAKE) utilization

# The release's databases and GDS come from the second make, for the rules of the first that read them. Make
# compares their dates after it, so a database that is up to date remakes nothing behind it.
.PHONY: floorplan-check-2.0 utilization-2.0 FORCE
FORCE:

ifneq ($(LAYOUT_DIR),$(R20_LAYOUT_DIR))
$(R20_LAYOUT_DIR)/%.odb: FORCE
	$(R20_MAKE) $@

$(R20_FINAL_DIR)/tbf.gds: FORCE
	$(R20_MAKE) $@
endif

# CI's steps on the placed design: equivalence with the RTL and sign-off's early checks
.PHONY: equiv-2.0 early-2.0

equiv-2.0: $(R20_SYNTH_DIR)/tbf.v
	$(R20_MAKE) equiv EQUIV_DIR=$(R20_DIR)/equiv EQUIV_RTL_FILES="$(UNGATED_RTL_FILES)" EQUIV_SYNTH_DIR=$(R20_SYNTH_DIR)

early-2.0: $(R20_LAYOUT_DIR)/06_detail_place.odb
	signoff run signoff/tbf_2_0.toml --early $(R20_LAYOUT_DIR)/06_detail_place.def --out build/signoff-early-2.0
