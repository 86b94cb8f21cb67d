# Release 4.0, the 1.2 GHz part on the compact outline: the head's RTL synthesized at 833 ps with release 2.0's
# settings and laid out anew in build/tbf/release_4_0/ on release 3.0's outline, keep-out and pins with release 3.1's
# macro plan. Its settings are a committed file that starts from release 3.1's, which the layout stages read in a
# second make with the release's netlist and folders on its command line. The constraints are release 2.0's.
R40_DIR = build/tbf/release_4_0
R40_SDC = constraints/func_2_0.sdc
R40_SETTINGS = flow/release_4_0.tcl
R40_DESIGN = eco/design_4_0.json
R40_SYNTH_DIR = $(R40_DIR)/synth
R40_LAYOUT_DIR = $(R40_DIR)/layout
R40_FINAL_DIR = $(R40_DIR)/final
R40_PATHS_DIR = $(R40_DIR)/paths
R40_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(R40_SYNTH_DIR) LAYOUT_DIR=$(R40_LAYOUT_DIR) \
	FINAL_DIR=$(R40_FINAL_DIR) NETLIST=$(R40_SYNTH_DIR)/tbf.v RELEASE_SETTINGS=$(R40_SETTINGS) FUNC_SDC=$(R40_SDC) \
	PIN_LAYOUT=$(R40_PIN_LAYOUT)

# The pins keep their shapes in release 3.0's final layout, as in release 3.1, whose settings name that layout.
R40_PIN_LAYOUT = $(R31_PIN_LAYOUT)
R40_INPUTS = $(R40_SYNTH_DIR)/tbf.v $(R30_LAYOUT_DIR)/11_final.odb

.PHONY: synth-4.0 place-4.0 global-place-4.0 global-route-4.0 paths-4.0 release-4.0

# Synthesis keeps the best of four builds, as release 2.0's does. The netlist is deleted with the failed recipe
# unless synthesis timed clk_core at the release's period.
R40_SYNTH_TRIES = 4

$(R40_SYNTH_DIR)/tbf.v: tools/synthesis.tcl $(R40_SDC) constraints/func.sdc $(R40_DESIGN) $(RTL_FILES)
	$(call synthesize,$(R40_SYNTH_DIR),$(RTL_FILES),$(R40_SDC),$(R40_SYNTH_TRIES))
	grep -q "clock of 833 ps" $(R40_SYNTH_DIR)/synthesis.log \
		|| { echo "release 4.0: synthesis did not time clk_core at 833 ps"; exit 1; }

synth-4.0: $(R40_SYNTH_DIR)/tbf.v

global-place-4.0: $(R40_INPUTS)
	$(R40_MAKE) $(R40_LAYOUT_DIR)/05_scan_stitch.odb

place-4.0: $(R40_INPUTS)
	$(R40_MAKE) $(R40_LAYOUT_DIR)/06_detail_place.odb

global-route-4.0: $(R40_INPUTS)
	$(R40_MAKE) $(R40_LAYOUT_DIR)/08_global_route.odb

# worst paths by class on the parasitics of the global routes
$(R40_PATHS_DIR)/tbf.v: flow/global_route_parasitics.tcl $(ROUTED_SCRIPTS) $(R40_LAYOUT_DIR)/08_global_route.odb
	$(call release_stage,global_route_parasitics,$(R40_LAYOUT_DIR),)

$(R40_PATHS_DIR)/worst_paths.log: scripts/worst_paths.tcl scripts/clock_report.tcl $(R40_PATHS_DIR)/tbf.v
	FINAL_DIR=$(R40_PATHS_DIR) SPEF_DIR=$(R40_PATHS_DIR) \
		openroad -no_splash -no_init -exit scripts/worst_paths.tcl > $@.part 2>&1 || { tail -n 20 $@.part; exit 1; }
	mv $@.part $@
	echo "worst paths: $@"

paths-4.0: $(R40_INPUTS)
	$(R40_MAKE) $(R40_LAYOUT_DIR)/08_global_route.odb $(R40_PATHS_DIR)/worst_paths.log

release-4.0: $(R40_INPUTS)
	$(R40_MAKE) final

# the own checks of the placed design
.PHONY: floorplan-check-4.0 utilization-4.0

floorplan-check-4.0: $(R40_INPUTS)
	$(R40_MAKE) floorplan-check

utilization-4.0: $(R40_INPUTS)
	$(R40_MAKE) utilization

ifneq ($(LAYOUT_DIR),$(R40_LAYOUT_DIR))
$(R40_LAYOUT_DIR)/%.odb: FORCE
	$(R40_MAKE) $@

$(R40_FINAL_DIR)/tbf.gds: FORCE
	$(R40_MAKE) $@
endif

# CI's steps on the placed design: equivalence with the RTL and sign-off's early checks on the global placement
.PHONY: equiv-4.0 early-4.0

equiv-4.0: $(R40_SYNTH_DIR)/tbf.v
	$(R40_MAKE) equiv EQUIV_DIR=$(R40_DIR)/equiv EQUIV_RTL_FILES="$(RTL_FILES)" EQUIV_SYNTH_DIR=$(R40_SYNTH_DIR)

early-4.0: $(R40_LAYOUT_DIR)/05_scan_stitch.odb
	signoff run signoff/tbf_4_0.toml --early $(R40_LAYOUT_DIR)/05_scan_stitch.def --out build/signoff-early-4.0

# The ports, pin shapes, pin order and outline of the first floorplan, held to release 3.0's final layout as sign-off
# holds the final one.
.PHONY: frozen-4.0

frozen-4.0: $(R40_LAYOUT_DIR)/01_floorplan.odb
	signoff run signoff/tbf_4_0.toml --only frozen -D layout_def=$(R40_LAYOUT_DIR)/01_floorplan.def \
		--out build/signoff-frozen-4.0

# Worst paths by class and the clock report on the final netlist, with sign-off's parasitics of release 4.0 where it
# wrote them and the hand-off's otherwise.
R40_SIGNOFF_DIR = build/signoff-4.0
R40_WORST_PATHS = $(R40_DIR)/worst_paths.log

.PHONY: worst-paths-4.0 clock-skew-4.0 own-checks-4.0 ir-drop-4.0

worst-paths-4.0: $(R40_FINAL_DIR)/tbf.gds
	$(MAKE) --no-print-directory handoff-4.0
	FINAL_DIR=$(R40_FINAL_DIR) SPEF_DIR=$(R40_SIGNOFF_DIR)/parasitics RELEASE_SETTINGS=$(R40_SETTINGS) \
		openroad -no_splash -no_init -exit scripts/worst_paths.tcl > $(R40_WORST_PATHS) 2>&1 \
		|| { tail -n 20 $(R40_WORST_PATHS); exit 1; }
	echo "worst paths: $(R40_WORST_PATHS)"

# clk_core skew at the registers and the macro clock pins, at most the tree's target at every corner
clock-skew-4.0: worst-paths-4.0
	python3 scripts/clock_skew.py $(R40_WORST_PATHS) --clock clk_core --at-most 30 --macros 12 --corners SS FF

R40_CHECKS = build/checks_4_0

own-checks-4.0:
	$(MAKE) --no-print-directory own-checks CHECK_DB=$(R40_LAYOUT_DIR)/11_final.odb CHECK_DIR=$(R40_CHECKS) \
		OWN_CHECKS="scan-shift reset-x vt-mix utilization-4.0 clock-skew-4.0 macro-clock-gates"

# the macro clock gates of the synthesized netlist, ahead of the layout
.PHONY: macro-clock-gates-4.0

macro-clock-gates-4.0: $(R40_SYNTH_DIR)/tbf.v
	$(MAKE) --no-print-directory macro-clock-gates GATES_NETLIST=$(R40_SYNTH_DIR)/tbf.v

# static drop with the workload at 833 ps, by the flow's analysis at 3 mW and at 3.6 mW a macro
ir-drop-4.0:
	$(MAKE) --no-print-directory ir-drop CHECK_DB=$(R40_LAYOUT_DIR)/11_final.odb CHECK_DIR=$(R40_CHECKS) \
		IR_SETTINGS=$(R40_SETTINGS) IR_PERIOD_NS=0.833
	$(MAKE) --no-print-directory ir-drop CHECK_DB=$(R40_LAYOUT_DIR)/11_final.odb CHECK_DIR=$(R40_CHECKS) \
		IR_SETTINGS=$(R40_SETTINGS) IR_PERIOD_NS=0.833 IR_MACRO_MW=3.6

# The drop probe: sign-off's drop check on release 4.0's final layout with every macro at 3.6 mW, its power at full
# rate at 1.2 GHz, held to 2.1% per rail, the block's share of the 3% on the compact footprint. Its limits are the
# locked ones with those two figures changed, and its configuration is release 4.0's.
R40_PROBE_DIR = $(R40_DIR)/probe

.PHONY: drop-probe-4.0

drop-probe-4.0: $(R40_FINAL_DIR)/tbf.gds
	mkdir -p $(R40_PROBE_DIR)
	sed -E -e 's/^(macro_mw\.[a-z0-9_]+) = 3\.0$$/\1 = 3.6/' -e 's/^ir_drop_pct = 3\.0$$/ir_drop_pct = 2.1/' \
		signoff/tbf.limits.toml > $(R40_PROBE_DIR)/tbf.limits.toml
	[ $$(grep -Ec '^(macro_mw\.[a-z0-9_]+ = 3\.6|ir_drop_pct = 2\.1)$$' $(R40_PROBE_DIR)/tbf.limits.toml) -eq 6 ] \
		|| { echo "drop probe: the limits' macro power and drop lines were not all found"; exit 1; }
	sed -e 's#^include = "signoff/tbf.limits.toml"$$#include = "$(R40_PROBE_DIR)/tbf.limits.toml"#' \
		-e 's/^name = "tbf_4_0"$$/name = "tbf_4_0_drop"/' signoff/tbf_4_0.toml > $(R40_PROBE_DIR)/tbf_4_0_drop.toml
	grep -q '^include = "$(R40_PROBE_DIR)/tbf.limits.toml"$$' $(R40_PROBE_DIR)/tbf_4_0_drop.toml \
		|| { echo "drop probe: the configuration's include line was not found"; exit 1; }
	set -o pipefail; signoff run $(R40_PROBE_DIR)/tbf_4_0_drop.toml --only ir -j 4 --out build/signoff-drop-4.0 \
		| tee $(R40_PROBE_DIR)/signoff.log
	grep -q "^SIGNOFF PARTIAL" $(R40_PROBE_DIR)/signoff.log && ! grep -Eq "^ *(FAIL|ERROR)" $(R40_PROBE_DIR)/signoff.log

# congestion map of the global route
.PHONY: congestion-4.0

congestion-4.0: $(R40_INPUTS)
	$(R40_MAKE) congestion

# release 4.0's views, at its period of 833 ps
.PHONY: handoff-4.0

handoff-4.0:
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT_DIR=$(R40_LAYOUT_DIR) HANDOFF_FINAL_DIR=$(R40_FINAL_DIR) \
		HANDOFF_DIR=$(R40_DIR)/handoff HANDOFF_FUNC_SDC=$(R40_SDC) HANDOFF_SETTINGS=$(R40_SETTINGS) \
		HANDOFF_DESIGN=$(R40_DESIGN)

# The clock tree by level, each sink's arrival and each hold buffer's worst path on a release's final database, with
# the hand-off's parasitics of each corner, written as tables beside the release's layout.
.PHONY: clock-tree-3.1 clock-tree-4.0

define clock_tree_tables
	$(MAKE) --no-print-directory handoff-$(1)
	LAYOUT_DIR=$(2) RELEASE_SETTINGS=$(3) TREE_STAGE=11_final TREE_PARASITICS=$(4) TREE_OUT=$(5) \
		$(PNR) scripts/clock_tree_detail.tcl > $(5).log 2>&1 || { tail -n 20 $(5).log; exit 1; }
	grep -E "^(level|region|hold buffers)" $(5).log
endef

clock-tree-3.1:
	$(call clock_tree_tables,3.1,$(R31_LAYOUT_DIR),$(R31_SETTINGS),$(R31_DIR)/handoff,$(R31_DIR)/clock_tree)

clock-tree-4.0:
	$(call clock_tree_tables,4.0,$(R40_LAYOUT_DIR),$(R40_SETTINGS),$(R40_DIR)/handoff,$(R40_DIR)/clock_tree)
