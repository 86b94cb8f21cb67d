SHELL = /bin/bash

design = python3 -c 'import json, sys; d = json.load(open("design.json")); print(*eval(sys.argv[1]), sep="\n")'

RTL_FILES := $(shell $(design) 'd["files"]')
BENCH_FILES := $(shell $(design) 'd["bench"]["files"]')
BENCH_TOP := $(shell $(design) '[d["bench"]["top"]]')
CORE_PERIOD_NS := $(shell $(design) '[d["clocks"][0]["period_ns"]]')
MACRO_MODELS := $(wildcard models/*.v)

# release sources
# The head holds the sources of releases 3.1 and 4.0. Releases 1.2, 2.0 and 3.0 are laid out from these with
# eco/status_mends.patch and eco/macro_clock_gates.patch taken back, release 1.1's sources are those with
# eco/error_counters.patch taken back, and release 1.0's are release 1.1's with eco/link_test.patch taken back, each
# written to a copy under build/. The patches' hunks on documents are skipped, because the head's documents have moved
# on since.
RELEASE_COPIED = rtl tb model tests
UNGATED_SOURCE = build/tbf/ungated/src
BASE_SOURCE = build/tbf/src
ECO_SOURCE = build/tbf/eco/src
MENDS_PATCH = eco/status_mends.patch
GATES_PATCH = eco/macro_clock_gates.patch
ECO_PATCH = eco/link_test.patch
METAL_PATCH = eco/error_counters.patch
# the sources of releases 1.2, 2.0 and 3.0, as their design descriptions name them, and those of release 1.0
UNGATED_RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("eco/design_1_2.json"))["files"])')
BASE_RTL_FILES = $(patsubst $(UNGATED_SOURCE)/%,$(BASE_SOURCE)/%,$(UNGATED_RTL_FILES))

define take_back
	rm -rf $(2)
	mkdir -p $(2)
	cp -r $(addprefix $(1)/,$(RELEASE_COPIED)) $(2)/
	cat $(3) | awk '/^diff /{keep = ($$NF !~ /\.rst$$/)} keep' | patch -R -p1 -s --no-backup-if-mismatch -d $(2)
	touch $(2)/applied
endef

# the newest patch first, since each was made on the sources that the one before it left
$(UNGATED_SOURCE)/applied: $(MENDS_PATCH) $(GATES_PATCH) $(shell git ls-files $(RELEASE_COPIED) 2> /dev/null)
	$(call take_back,.,$(UNGATED_SOURCE),$(MENDS_PATCH) $(GATES_PATCH))

$(ECO_SOURCE)/applied: $(METAL_PATCH) $(UNGATED_SOURCE)/applied
	$(call take_back,$(UNGATED_SOURCE),$(ECO_SOURCE),$(METAL_PATCH))

$(BASE_SOURCE)/applied: $(ECO_PATCH) $(ECO_SOURCE)/applied
	$(call take_back,$(ECO_SOURCE),$(BASE_SOURCE),$(ECO_PATCH))

$(UNGATED_RTL_FILES): $(UNGATED_SOURCE)/applied ;

$(BASE_RTL_FILES): $(BASE_SOURCE)/applied ;

KIT = $(FLOW_HOME)/platforms/asap7
KIT_CELLS = $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
VERILATOR_FLAGS = -Wno-SPECIFYIGN --timescale 1ns/1ps build/verilator/kit.vlt

.PHONY: all synth lint bench clean check model-test ci-signoff signoff handoff worst-paths release-sources

all: lint synth

# Make's failed recipes leave no target behind, so that a later run never takes a half-written or stale file.
.DELETE_ON_ERROR:

# A release laid out anew names its settings on make's command line alone, so that a variable left in the shell
# cannot reach another release's build.
ifneq ($(origin RELEASE_SETTINGS),command line)
unexport RELEASE_SETTINGS
endif

include tools/flow.mk
include tools/layout.mk
include tools/release_2_0.mk
include tools/release_3_0.mk
include tools/release_3_1.mk
include tools/release_4_0.mk
include tools/eco.mk
include tools/spares.mk
include tools/equiv.mk
include tools/checks.mk
include tools/ir.mk
include tools/handoff.mk

synth: $(SYNTH_DIR)/tbf.v

# the kit's cell models are not ours to lint
build/verilator/kit.vlt:
	mkdir -p $(@D)
	printf '`verilator_config\nlint_off -file "%s/*"\n' $(KIT) > $@

release-sources: $(BASE_SOURCE)/applied

lint: build/verilator/kit.vlt
	verilator --lint-only -Wall $(VERILATOR_FLAGS) --top-module tbf $(RTL_FILES) $(MACRO_MODELS) $(KIT_CELLS)

build/bench/V$(BENCH_TOP): build/verilator/kit.vlt $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS)
	verilator --binary --timing -j 4 -Wno-fatal $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir build/bench \
		$(RTL_FILES) $(MACRO_MODELS) $(KIT_CELLS) $(BENCH_FILES)

# every run from design.json at its core period, each must end with BENCH PASS ahead of the simulator's own closing
# lines
bench: build/bench/V$(BENCH_TOP)
	$(design) 'd["bench"]["plusargs"]' | while read -r args; do \
		log=build/bench/$$(echo "$$args" | tr -c 'A-Za-z0-9=\n' '_').log; \
		if build/bench/V$(BENCH_TOP) $$args +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; \
		then echo "pass $$args"; else echo "FAIL $$args ($$log)"; exit 1; fi; \
	done

model-test:
	python3 -m pytest -q -p no:cacheprovider tests

# lint, bench, coverage and mutants of the head's RTL (release 3.1), whose verdict may be PARTIAL but never FAIL
ci-signoff:
	mkdir -p build
	set -o pipefail; signoff run signoff/tbf_3_1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-ci \
		| tee build/signoff-ci.log
	grep "^SIGNOFF" build/signoff-ci.log | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL) "

# The sign-off subset needs no layout, so it runs beside the others, which follow one another. Every step runs after
# a failure too, except those that need the placed design, which fail unrun when placement fails, because each would
# only repeat it.
# Releases 3.1 and 4.0 are placed on release 3.0's pins, so release 3.0 is laid out first. The early sign-off of each
# reads its global placement, its frozen check the first floorplan, and its floorplan check waits for detailed
# placement, because global placement leaves cells across the keep-out's edge that legalization moves out.
CHECK_STEPS = model-test eco-equiv metal-equiv global-place-3.1 early-3.1 frozen-3.1 place-3.1 floorplan-check-3.1 \
	equiv-3.1 macro-clock-gates-3.1 global-place-4.0 early-4.0 frozen-4.0 place-4.0 floorplan-check-4.0 equiv-4.0 \
	macro-clock-gates-4.0
GLOBAL_PLACED_STEPS_3_1 = early-3.1 frozen-3.1 place-3.1 floorplan-check-3.1 equiv-3.1
GLOBAL_PLACED_STEPS_4_0 = early-4.0 frozen-4.0 place-4.0 floorplan-check-4.0 equiv-4.0
SIDE_STEP = ci-signoff

define check_line
printf '%-16s %-15s %5d s\n' $(1) "$(2)" $$(( $$(date +%s) - $(3) ))
endef

check:
	@mkdir -p build; : > build/check.txt; \
	( start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $(SIDE_STEP) > build/$(SIDE_STEP).out 2>&1; then result=pass; else result=FAIL; fi; \
	  $(call check_line,$(SIDE_STEP),$$result,$$start) > build/$(SIDE_STEP).txt ) & \
	side=$$!; placed_3_1=yes; placed_4_0=yes; \
	for step in $(CHECK_STEPS); do \
		start=$$(date +%s); \
		if [ $$placed_3_1 = no ] && [[ " $(GLOBAL_PLACED_STEPS_3_1) " == *" $$step "* ]]; then \
			result="FAIL (not run)"; \
		elif [ $$placed_4_0 = no ] && [[ " $(GLOBAL_PLACED_STEPS_4_0) " == *" $$step "* ]]; then \
			result="FAIL (not run)"; \
		elif $(MAKE) --no-print-directory $$step; then \
			result=pass; \
		else \
			result=FAIL; \
			[ $$step = global-place-3.1 ] || [ $$step = place-3.1 ] && placed_3_1=no; \
			[ $$step = global-place-4.0 ] || [ $$step = place-4.0 ] && placed_4_0=no; \
		fi; \
		$(call check_line,$$step,$$result,$$start) >> build/check.txt; \
	done; \
	wait $$side; \
	cat build/$(SIDE_STEP).out; \
	if [ -s build/$(SIDE_STEP).txt ]; then cat build/$(SIDE_STEP).txt >> build/check.txt; \
	else printf '%-16s %-15s\n' $(SIDE_STEP) "FAIL (no result)" >> build/check.txt; fi; \
	echo; cat build/check.txt; \
	passed=$$(grep -c " pass " build/check.txt); failed=$$(grep -c " FAIL" build/check.txt); \
	echo "check: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The whole sign-off: every release's layout to GDS from the committed sources, the sign-off command on releases 3.1
# and 4.0, the current parts of the 1.0 and 1.2 GHz grades, then the project's own checks on their final databases,
# their hand-off views and release 4.0's drop probe. Only SIGNOFF PASS with every own check passing signs the design
# off. Each part runs after a failure of another, so that one run shows every miss.
signoff: final release release-1.2 release-2.0 release-3.0 release-3.1 release-4.0
	signoff run signoff/tbf_3_1.toml -j 4 --out $(R31_SIGNOFF_DIR) | tee build/signoff-3.1.log
	signoff run signoff/tbf_4_0.toml -j 4 --out $(R40_SIGNOFF_DIR) | tee build/signoff-4.0.log
	status=0; \
	$(MAKE) --no-print-directory own-checks-3.1 || status=1; \
	$(MAKE) --no-print-directory handoff-3.1 || status=1; \
	$(MAKE) --no-print-directory own-checks-4.0 || status=1; \
	$(MAKE) --no-print-directory handoff-4.0 || status=1; \
	$(MAKE) --no-print-directory drop-probe-4.0 || status=1; \
	grep "^SIGNOFF" build/signoff-3.1.log | tail -n 1 | grep -q "^SIGNOFF PASS" || status=1; \
	grep "^SIGNOFF" build/signoff-4.0.log | tail -n 1 | grep -q "^SIGNOFF PASS" || status=1; \
	exit $$status

# the worst setup and hold paths by class, and the clock report, on the final netlist with sign-off's parasitics,
# or the hand-off's where sign-off has not run
worst-paths: $(HANDOFF_LAYOUT_DIR)/11_final.odb $(foreach corner,$(SPEF_CORNERS),$(HANDOFF_DIR)/tbf.$(corner).spef)
	FINAL_DIR=$(HANDOFF_FINAL_DIR) RELEASE_SETTINGS=$(R20_SETTINGS) openroad -no_splash -no_init -exit scripts/worst_paths.tcl > build/tbf/worst_paths.log 2>&1 \
		|| { tail -n 20 build/tbf/worst_paths.log; exit 1; }
	echo "worst paths: build/tbf/worst_paths.log"

# The spare kits' places in the integration notes, read from the final layouts of releases 2.0, 3.0, 3.1 and 4.0. The
# tables are committed, so they are written again only on request.
SPARE_TABLE = doc/spare_kits.rst
SPARE_TABLE_3_0 = doc/spare_kits_3_0.rst
SPARE_TABLE_3_1 = doc/spare_kits_3_1.rst
SPARE_TABLE_4_0 = doc/spare_kits_4_0.rst

.PHONY: spare-kits

spare-kits: $(R20_FINAL_DIR)/tbf.gds $(R30_FINAL_DIR)/tbf.gds $(R31_FINAL_DIR)/tbf.gds $(R40_FINAL_DIR)/tbf.gds
	mkdir -p build
	python3 scripts/spare_kits.py $(R20_FINAL_DIR)/tbf.def flow/settings.tcl $(R20_SETTINGS) > build/spare_kits.rst
	python3 scripts/spare_kits.py $(R30_FINAL_DIR)/tbf.def flow/settings.tcl $(R30_SETTINGS) > build/spare_kits_3_0.rst
	python3 scripts/spare_kits.py $(R31_FINAL_DIR)/tbf.def flow/settings.tcl $(R30_SETTINGS) $(R31_SETTINGS) \
		> build/spare_kits_3_1.rst
	python3 scripts/spare_kits.py $(R40_FINAL_DIR)/tbf.def flow/settings.tcl $(R30_SETTINGS) $(R31_SETTINGS) \
		$(R40_SETTINGS) > build/spare_kits_4_0.rst
	mv build/spare_kits.rst $(SPARE_TABLE)
	mv build/spare_kits_3_0.rst $(SPARE_TABLE_3_0)
	mv build/spare_kits_3_1.rst $(SPARE_TABLE_3_1)
	mv build/spare_kits_4_0.rst $(SPARE_TABLE_4_0)

clean:
	rm -rf build/tbf build/bench build/verilator build/checks
