# Release 3.0, the compact outline: the ungated RTL synthesized at 1.0 ns and laid out anew at 70% utilization by the
# stages of release 1.0 in build/tbf/release_3_0/. Its settings are a committed file, which the layout stages read in
# a second make with the release's netlist and folders on its command line. The constraints are release 1.2's.
R30_DIR = build/tbf/release_3_0
R30_SDC = constraints/func.sdc
R30_SETTINGS = flow/release_3_0.tcl
R30_DESIGN = eco/design_1_2.json
R30_SYNTH_DIR = $(R30_DIR)/synth
R30_LAYOUT_DIR = $(R30_DIR)/layout
R30_FINAL_DIR = $(R30_DIR)/final
R30_PATHS_DIR = $(R30_DIR)/paths
R30_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(R30_SYNTH_DIR) LAYOUT_DIR=$(R30_LAYOUT_DIR) \
	FINAL_DIR=$(R30_FINAL_DIR) NETLIST=$(R30_SYNTH_DIR)/tbf.v RELEASE_SETTINGS=$(R30_SETTINGS) FUNC_SDC=$(R30_SDC) \
	PIN_LAYOUT=$(R30_PIN_ORDER_LAYOUT)

# The pins keep release 1.2's order on every edge, so that release's database is made first. The release's settings
# name that layout, and make reads it from there for the floorplan's prerequisites.
R30_PIN_ORDER_LAYOUT := $(shell sed -En 's/^set pin_order_layout ([^ {}"]+)$$/\1/p' $(R30_SETTINGS))
ifeq ($(R30_PIN_ORDER_LAYOUT),)
$(error $(R30_SETTINGS) has no line "set pin_order_layout FILE" for release 3.0's pins)
endif
R30_INPUTS = $(R30_SYNTH_DIR)/tbf.v build/tbf/metal/layout/11_final.odb

.PHONY: synth-3.0 place-3.0 global-place-3.0 global-route-3.0 paths-3.0 release-3.0

# Synthesis keeps the best of four builds, as release 2.0's does, since the outline is sized from its area. The
# netlist is deleted with the failed recipe unless synthesis timed clk_core at the release's period.
R30_SYNTH_TRIES = 4

$(R30_SYNTH_DIR)/tbf.v: tools/synthesis.tcl $(R30_SDC) $(R30_DESIGN) $(UNGATED_RTL_FILES)
	$(call synthesize,$(R30_SYNTH_DIR),$(UNGATED_RTL_FILES),$(R30_SDC),$(R30_SYNTH_TRIES))
	grep -q "clock of 1000 ps" $(R30_SYNTH_DIR)/synthesis.log \
		|| { echo "release 3.0: synthesis did not time clk_core at 1000 ps"; exit 1; }

synth-3.0: $(R30_SYNTH_DIR)/tbf.v

global-place-3.0: $(R30_INPUTS)
	$(R30_MAKE) $(R30_LAYOUT_DIR)/05_scan_stitch.odb

place-3.0: $(R30_INPUTS)
	$(R30_MAKE) $(R30_LAYOUT_DIR)/06_detail_place.odb

global-route-3.0: $(R30_INPUTS)
	$(R30_MAKE) $(R30_LAYOUT_DIR)/08_global_route.odb

# worst paths by class on the parasitics of the global routes
$(R30_PATHS_DIR)/tbf.v: flow/global_route_parasitics.tcl $(ROUTED_SCRIPTS) $(R30_LAYOUT_DIR)/08_global_route.odb
	$(call release_stage,global_route_parasitics,$(R30_LAYOUT_DIR),)

$(R30_PATHS_DIR)/worst_paths.log: scripts/worst_paths.tcl scripts/clock_report.tcl $(R30_PATHS_DIR)/tbf.v
	FINAL_DIR=$(R30_PATHS_DIR) SPEF_DIR=$(R30_PATHS_DIR) \
		openroad -no_splash -no_init -exit scripts/worst_paths.tcl > $@.part 2>&1 || { tail -n 20 $@.part; exit 1; }
	mv $@.part $@
	echo "worst paths: $@"

paths-3.0: $(R30_INPUTS)
	$(R30_MAKE) $(R30_LAYOUT_DIR)/08_global_route.odb $(R30_PATHS_DIR)/worst_paths.log

release-3.0: $(R30_INPUTS)
	$(R30_MAKE) final

# the own checks of the placed design
.PHONY: floorplan-check-3.0 utilization-3.0

floorplan-check-3.0: $(R30_INPUTS)
	$(R30_MAKE) floorplan-check

utilization-3.0: $(R30_INPUTS)
	$(R30_MAKE) utilization

ifneq ($(LAYOUT_DIR),$(R30_LAYOUT_DIR))
$(R30_LAYOUT_DIR)/%.odb: FORCE
	$(R30_MAKE) $@

$(R30_FINAL_DIR)/tbf.gds: FORCE
	$(R30_MAKE) $@
endif

# CI's steps on the placed design: equivalence with the RTL and sign-off's early checks on the global placement
.PHONY: equiv-3.0 early-3.0

equiv-3.0: $(R30_SYNTH_DIR)/tbf.v
	$(R30_MAKE) equiv EQUIV_DIR=$(R30_DIR)/equiv EQUIV_RTL_FILES="$(UNGATED_RTL_FILES)" EQUIV_SYNTH_DIR=$(R30_SYNTH_DIR)

early-3.0: $(R30_LAYOUT_DIR)/05_scan_stitch.odb
	signoff run signoff/tbf_3_0.toml --early $(R30_LAYOUT_DIR)/05_scan_stitch.def --out build/signoff-early-3.0

# Worst paths by class and the clock report on the final netlist, with sign-off's parasitics of release 3.0 where it
# wrote them and the hand-off's otherwise.
R30_SIGNOFF_DIR = build/signoff-3.0
R30_WORST_PATHS = $(R30_DIR)/worst_paths.log

.PHONY: worst-paths-3.0 clock-skew-3.0 own-checks-3.0 ir-drop-3.0

worst-paths-3.0: $(R30_FINAL_DIR)/tbf.gds
	$(MAKE) --no-print-directory handoff-3.0
	FINAL_DIR=$(R30_FINAL_DIR) SPEF_DIR=$(R30_SIGNOFF_DIR)/parasitics RELEASE_SETTINGS=$(R30_SETTINGS) \
		openroad -no_splash -no_init -exit scripts/worst_paths.tcl > $(R30_WORST_PATHS) 2>&1 \
		|| { tail -n 20 $(R30_WORST_PATHS); exit 1; }
	echo "worst paths: $(R30_WORST_PATHS)"

# clk_core skew at the registers, at most the tree's target at every corner
clock-skew-3.0: worst-paths-3.0
	python3 scripts/clock_skew.py $(R30_WORST_PATHS) --clock clk_core --at-most 30

R30_CHECKS = build/checks_3_0

own-checks-3.0:
	$(MAKE) --no-print-directory own-checks CHECK_DB=$(R30_LAYOUT_DIR)/11_final.odb CHECK_DIR=$(R30_CHECKS) \
		OWN_CHECKS="scan-shift reset-x vt-mix utilization-3.0 clock-skew-3.0"

# static drop with the workload at 1.0 ns
ir-drop-3.0:
	$(MAKE) --no-print-directory ir-drop CHECK_DB=$(R30_LAYOUT_DIR)/11_final.odb CHECK_DIR=$(R30_CHECKS) \
		IR_SETTINGS=$(R30_SETTINGS) IR_PERIOD_NS=1

# congestion map of the global route
.PHONY: congestion-3.0

congestion-3.0: $(R30_INPUTS)
	$(R30_MAKE) congestion
