# Release 1.2: saturating error counters and ID 0x54424603, as a metal-only ECO on the spares of release 1.1. Its
# sources are the head's with the macro clock gates taken back.
METAL_DIR = build/tbf/metal
METAL_LAYOUT_DIR = $(METAL_DIR)/layout
METAL_FINAL_DIR = $(METAL_DIR)/final
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_ENV = METAL_DIR=$(METAL_LAYOUT_DIR)

.PHONY: metal-synth metal release-1.2 metal-equiv

$(METAL_SYNTH_DIR)/tbf.v: tools/synthesis.tcl constraints/func.sdc eco/design_1_2.json $(UNGATED_RTL_FILES)
	$(call synthesize,$(METAL_SYNTH_DIR),$(UNGATED_RTL_FILES))

metal-synth: $(METAL_SYNTH_DIR)/tbf.v

metal_stage = $(call release_stage,$(1),$(METAL_LAYOUT_DIR),$(METAL_ENV) $(2))

METAL_SCRIPTS = flow/spare_settings.tcl $(ROUTED_SCRIPTS)

# The layout stages need no synthesis: the spares' wiring is written out in eco/, and the equivalence check proves it.
$(METAL_LAYOUT_DIR)/12_spare_wire.odb: flow/spare_wire.tcl $(METAL_SCRIPTS) eco/error_counters.spares \
		$(RELEASE_LAYOUT_DIR)/11_final.odb
	$(call metal_stage,spare_wire)

$(METAL_LAYOUT_DIR)/13_spare_route.odb: flow/spare_route.tcl $(METAL_SCRIPTS) $(METAL_LAYOUT_DIR)/12_spare_wire.odb
	$(call metal_stage,spare_route)

# the release's own final stage, on its layout folder, with release 1.1's fill kept
$(METAL_LAYOUT_DIR)/11_final.odb: flow/final.tcl $(ROUTED_SCRIPTS) $(METAL_LAYOUT_DIR)/13_spare_route.odb
	$(call metal_stage,final,LAYOUT_DIR=$(METAL_LAYOUT_DIR) FINAL_INPUT=13_spare_route KEEP_FILL=1)

$(METAL_FINAL_DIR)/tbf.gds: scripts/stream_gds.py $(METAL_LAYOUT_DIR)/11_final.odb
	$(call stream_gds,$(METAL_FINAL_DIR),$(METAL_LAYOUT_DIR))

$(METAL_LAYOUT_DIR)/routed.png: flow/routed_picture.tcl $(METAL_LAYOUT_DIR)/11_final.odb
	LAYOUT_DIR=$(METAL_LAYOUT_DIR) $(PICTURE) flow/routed_picture.tcl > $(METAL_LAYOUT_DIR)/routed_picture.log 2>&1 \
		|| { tail -n 20 $(METAL_LAYOUT_DIR)/routed_picture.log; exit 1; }

# the layers whose shapes differ from release 1.1, each a mask
$(METAL_DIR)/layers.rpt: scripts/layer_changes.py $(RELEASE_FINAL_DIR)/tbf.gds $(METAL_FINAL_DIR)/tbf.gds
	python3 scripts/layer_changes.py $(RELEASE_FINAL_DIR)/tbf.gds $(METAL_FINAL_DIR)/tbf.gds > $@.part
	mv $@.part $@
	cat $@

# the changed wires of every signal layer over the cells around them
$(METAL_DIR)/changes.png: scripts/change_picture.py $(RELEASE_FINAL_DIR)/tbf.gds $(METAL_FINAL_DIR)/tbf.gds
	QT_QPA_PLATFORM=offscreen python3 scripts/change_picture.py $(RELEASE_FINAL_DIR)/tbf.gds $(METAL_FINAL_DIR)/tbf.gds $@

metal: $(METAL_LAYOUT_DIR)/11_final.odb

release-1.2: $(METAL_SYNTH_DIR)/tbf.v $(METAL_FINAL_DIR)/tbf.gds $(METAL_LAYOUT_DIR)/routed.png $(METAL_DIR)/layers.rpt $(METAL_DIR)/changes.png

METAL_EQUIV_NETLIST = $(METAL_LAYOUT_DIR)/11_final.equiv.v

metal-equiv: $(METAL_EQUIV_NETLIST) $(METAL_SYNTH_DIR)/tbf.v
	$(MAKE) --no-print-directory equiv EQUIV_DIR=$(METAL_DIR)/equiv EQUIV_NETLIST=$(METAL_EQUIV_NETLIST) \
		EQUIV_RTL_FILES="$(UNGATED_RTL_FILES)" EQUIV_SYNTH_DIR=$(METAL_SYNTH_DIR)
