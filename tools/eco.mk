# Release 1.1: the link test pattern, as a functional ECO on the routed database of release 1.0. Its sources are the
# ungated ones with eco/error_counters.patch taken back, in a copy under the release's build folder.
RELEASE_DIR = build/tbf/eco
RELEASE_LAYOUT_DIR = $(RELEASE_DIR)/layout
RELEASE_FINAL_DIR = $(RELEASE_DIR)/final
ECO_DESIGN = eco/design.json
ECO_SYNTH_DIR = $(RELEASE_DIR)/synth
ECO_ENV = ECO_DIR=$(RELEASE_LAYOUT_DIR)

eco_design = python3 -c 'import json, sys; d = json.load(open("$(ECO_DESIGN)")); print(*eval(sys.argv[1]), sep="\n")'
ECO_RTL_FILES := $(shell $(eco_design) 'd["files"]')

.PHONY: eco-source eco-synth eco release

$(ECO_RTL_FILES): $(ECO_SOURCE)/applied ;

eco-source: $(ECO_SOURCE)/applied

$(ECO_SYNTH_DIR)/tbf.v: tools/synthesis.tcl constraints/func.sdc $(ECO_DESIGN) $(ECO_RTL_FILES)
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))

eco-synth: $(ECO_SYNTH_DIR)/tbf.v

# a stage of a release built on another's database: the script $(1) in the layout folder $(2), with the environment $(3)
define release_stage
	mkdir -p $(2)
	start=$$(date +%s); \
	$(3) $(PNR) flow/$(1).tcl > $(2)/$(1).log 2>&1 \
		|| { tail -n 30 $(2)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(2)/times.txt
endef

eco_stage = $(call release_stage,$(1),$(RELEASE_LAYOUT_DIR),$(ECO_ENV) $(2))

ECO_SCRIPTS = flow/eco_settings.tcl flow/scan_chains.tcl $(ROUTED_SCRIPTS)

$(RELEASE_LAYOUT_DIR)/start_chains.txt: flow/eco_chains.tcl $(ECO_SCRIPTS) $(LAYOUT_DIR)/11_final.odb
	$(call eco_stage,eco_chains)

$(RELEASE_LAYOUT_DIR)/target.v: flow/eco_netlist.tcl $(ECO_SCRIPTS) $(ECO_SYNTH_DIR)/tbf.v \
		$(RELEASE_LAYOUT_DIR)/start_chains.txt
	$(call eco_stage,eco_netlist)

$(RELEASE_LAYOUT_DIR)/12_eco_patch.odb: flow/eco_patch.tcl $(ECO_SCRIPTS) $(RELEASE_LAYOUT_DIR)/target.v \
		$(LAYOUT_DIR)/11_final.odb
	$(call eco_stage,eco_patch)

$(RELEASE_LAYOUT_DIR)/13_eco_route.odb: flow/eco_route.tcl $(ECO_SCRIPTS) $(RELEASE_LAYOUT_DIR)/12_eco_patch.odb
	$(call eco_stage,eco_route)

$(RELEASE_LAYOUT_DIR)/14_eco_repair.odb: flow/eco_repair.tcl $(ECO_SCRIPTS) $(RELEASE_LAYOUT_DIR)/13_eco_route.odb
	$(call eco_stage,eco_repair)

# fill and the final views, by the release's own final stage
$(RELEASE_LAYOUT_DIR)/11_final.odb: flow/final.tcl $(ROUTED_SCRIPTS) $(RELEASE_LAYOUT_DIR)/14_eco_repair.odb
	$(call eco_stage,final,LAYOUT_DIR=$(RELEASE_LAYOUT_DIR) FINAL_INPUT=14_eco_repair)

$(RELEASE_FINAL_DIR)/tbf.gds: scripts/stream_gds.py $(RELEASE_LAYOUT_DIR)/11_final.odb
	$(call stream_gds,$(RELEASE_FINAL_DIR),$(RELEASE_LAYOUT_DIR))

$(RELEASE_LAYOUT_DIR)/routed.png: flow/routed_picture.tcl $(RELEASE_LAYOUT_DIR)/11_final.odb
	LAYOUT_DIR=$(RELEASE_LAYOUT_DIR) $(PICTURE) flow/routed_picture.tcl > $(RELEASE_LAYOUT_DIR)/routed_picture.log 2>&1 \
		|| { tail -n 20 $(RELEASE_LAYOUT_DIR)/routed_picture.log; exit 1; }

eco: $(RELEASE_LAYOUT_DIR)/14_eco_repair.odb

release: $(RELEASE_FINAL_DIR)/tbf.gds $(RELEASE_LAYOUT_DIR)/routed.png
