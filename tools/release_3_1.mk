# Release 3.1, power recovery: the head's RTL, with the idle macro clock pins gated, synthesized at 1.0 ns and laid
# out anew by the stages of release 1.0 in build/tbf/release_3_1/, on release 3.0's outline, keep-out, macro plan and
# pins. Its settings are a committed file that starts from release 3.0's, which the layout stages read in a second
# make with the release's netlist and folders on its command line. The constraints are release 1.2's.
R31_DIR = build/tbf/release_3_1
R31_SDC = constraints/func.sdc
R31_SETTINGS = flow/release_3_1.tcl
R31_DESIGN = design.json
R31_SYNTH_DIR = $(R31_DIR)/synth
R31_LAYOUT_DIR = $(R31_DIR)/layout
R31_FINAL_DIR = $(R31_DIR)/final
R31_PATHS_DIR = $(R31_DIR)/paths
R31_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(R31_SYNTH_DIR) LAYOUT_DIR=$(R31_LAYOUT_DIR) \
	FINAL_DIR=$(R31_FINAL_DIR) NETLIST=$(R31_SYNTH_DIR)/tbf.v RELEASE_SETTINGS=$(R31_SETTINGS) FUNC_SDC=$(R31_SDC) \
	PIN_LAYOUT=$(R31_PIN_LAYOUT)

# The pins keep their shapes in release 3.0's final layout, so that release's database is made first. The release's
# settings name that layout, and make reads it from there for the floorplan's prerequisites.
R31_PIN_LAYOUT := $(shell sed -En 's/^set pin_layout ([^ {}"]+)$$/\1/p' $(R31_SETTINGS))
ifeq ($(R31_PIN_LAYOUT),)
$(error $(R31_SETTINGS) has no line "set pin_layout FILE" for release 3.1's pins)
endif
R31_INPUTS = $(R31_SYNTH_DIR)/tbf.v $(R30_LAYOUT_DIR)/11_final.odb

.PHONY: synth-3.1 place-3.1 global-place-3.1 global-route-3.1 paths-3.1 release-3.1

# Synthesis keeps the best of four builds, as release 3.0's does. The netlist is deleted with the failed recipe
# unless synthesis timed clk_core at the release's period.
R31_SYNTH_TRIES = 4

$(R31_SYNTH_DIR)/tbf.v: tools/synthesis.tcl $(R31_SDC) $(R31_DESIGN) $(RTL_FILES)
	$(call synthesize,$(R31_SYNTH_DIR),$(RTL_FILES),$(R31_SDC),$(R31_SYNTH_TRIES))
	grep -q "clock of 1000 ps" $(R31_SYNTH_DIR)/synthesis.log \
		|| { echo "release 3.1: synthesis did not time clk_core at 1000 ps"; exit 1; }

synth-3.1: $(R31_SYNTH_DIR)/tbf.v

global-place-3.1: $(R31_INPUTS)
	$(R31_MAKE) $(R31_LAYOUT_DIR)/05_scan_stitch.odb

place-3.1: $(R31_INPUTS)
	$(R31_MAKE) $(R31_LAYOUT_DIR)/06_detail_place.odb

global-route-3.1: $(R31_INPUTS)
	$(R31_MAKE) $(R31_LAYOUT_DIR)/08_global_route.odb

# worst paths by class on the parasitics of the global routes
$(R31_PATHS_DIR)/tbf.v: flow/global_route_parasitics.tcl $(ROUTED_SCRIPTS) $(R31_LAYOUT_DIR)/08_global_route.odb
	$(call release_stage,global_route_parasitics,$(R31_LAYOUT_DIR),)

$(R31_PATHS_DIR)/worst_paths.log: scripts/worst_paths.tcl scripts/clock_report.tcl $(R31_PATHS_DIR)/tbf.v
	FINAL_DIR=$(R31_PATHS_DIR) SPEF_DIR=$(R31_PATHS_DIR) \
		openroad -no_splash -no_init -exit scripts/worst_paths.tcl > $@.part 2>&1 || { tail -n 20 $@.part; exit 1; }
	mv $@.part $@
	echo "worst paths: $@"

paths-3.1: $(R31_INPUTS)
	$(R31_MAKE) $(R31_LAYOUT_DIR)/08_global_route.odb $(R31_PATHS_DIR)/worst_paths.log

release-3.1: $(R31_INPUTS)
	$(R31_MAKE) final

# the own checks of the placed design
.PHONY: floorplan-check-3.1 utilization-3.1

floorplan-check-3.1: $(R31_INPUTS)
	$(R31_MAKE) floorplan-check

utilization-3.1: $(R31_INPUTS)
	$(R31_MAKE) utilization

ifneq ($(LAYOUT_DIR),$(R31_LAYOUT_DIR))
$(R31_LAYOUT_DIR)/%.odb: FORCE
	$(R31_MAKE) $@

$(R31_FINAL_DIR)/tbf.gds: FORCE
	$(R31_MAKE) $@
endif

# CI's steps on the placed design: equivalence with the RTL and sign-off's early checks on the global placement
.PHONY: equiv-3.1 early-3.1

equiv-3.1: $(R31_SYNTH_DIR)/tbf.v
	$(R31_MAKE) equiv EQUIV_DIR=$(R31_DIR)/equiv EQUIV_RTL_FILES="$(RTL_FILES)" EQUIV_SYNTH_DIR=$(R31_SYNTH_DIR)

early-3.1: $(R31_LAYOUT_DIR)/05_scan_stitch.odb
	signoff run signoff/tbf_3_1.toml --early $(R31_LAYOUT_DIR)/05_scan_stitch.def --out build/signoff-early-3.1

# The ports, pin shapes and outline of the first floorplan, held to release 3.0's final layout as sign-off holds the
# final one.
.PHONY: frozen-3.1

frozen-3.1: $(R31_LAYOUT_DIR)/01_floorplan.odb
	signoff run signoff/tbf_3_1.toml --only frozen -D layout_def=$(R31_LAYOUT_DIR)/01_floorplan.def \
		--out build/signoff-frozen-3.1

# Worst paths by class and the clock report on the final netlist, with sign-off's parasitics of release 3.1 where it
# wrote them and the hand-off's otherwise.
R31_SIGNOFF_DIR = build/signoff-3.1
R31_WORST_PATHS = $(R31_DIR)/worst_paths.log

.PHONY: worst-paths-3.1 clock-skew-3.1 own-checks-3.1 ir-drop-3.1

worst-paths-3.1: $(R31_FINAL_DIR)/tbf.gds
	$(MAKE) --no-print-directory handoff-3.1
	FINAL_DIR=$(R31_FINAL_DIR) SPEF_DIR=$(R31_SIGNOFF_DIR)/parasitics RELEASE_SETTINGS=$(R31_SETTINGS) \
		openroad -no_splash -no_init -exit scripts/worst_paths.tcl > $(R31_WORST_PATHS) 2>&1 \
		|| { tail -n 20 $(R31_WORST_PATHS); exit 1; }
	echo "worst paths: $(R31_WORST_PATHS)"

# clk_core skew at the registers and the macro clock pins, at most the tree's target at every corner
clock-skew-3.1: worst-paths-3.1
	python3 scripts/clock_skew.py $(R31_WORST_PATHS) --clock clk_core --at-most 30 --macros 12 --corners SS FF

R31_CHECKS = build/checks_3_1

own-checks-3.1:
	$(MAKE) --no-print-directory own-checks CHECK_DB=$(R31_LAYOUT_DIR)/11_final.odb CHECK_DIR=$(R31_CHECKS) \
		OWN_CHECKS="scan-shift reset-x vt-mix utilization-3.1 clock-skew-3.1 macro-clock-gates"

# the macro clock gates of the synthesized netlist, ahead of the layout
.PHONY: macro-clock-gates-3.1

macro-clock-gates-3.1: $(R31_SYNTH_DIR)/tbf.v
	$(MAKE) --no-print-directory macro-clock-gates GATES_NETLIST=$(R31_SYNTH_DIR)/tbf.v

# static drop with the workload at 1.0 ns
ir-drop-3.1:
	$(MAKE) --no-print-directory ir-drop CHECK_DB=$(R31_LAYOUT_DIR)/11_final.odb CHECK_DIR=$(R31_CHECKS) \
		IR_SETTINGS=$(R31_SETTINGS) IR_PERIOD_NS=1

# congestion map of the global route
.PHONY: congestion-3.1

congestion-3.1: $(R31_INPUTS)
	$(R31_MAKE) congestion

# release 3.1's views, at its period of 1.0 ns
.PHONY: handoff-3.1

handoff-3.1:
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT_DIR=$(R31_LAYOUT_DIR) HANDOFF_FINAL_DIR=$(R31_FINAL_DIR) \
		HANDOFF_DIR=$(R31_DIR)/handoff HANDOFF_FUNC_SDC=$(R31_SDC) HANDOFF_SETTINGS=$(R31_SETTINGS) \
		HANDOFF_DESIGN=$(R31_DESIGN)
