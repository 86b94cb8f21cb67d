LAYOUT_DIR = build/tbf/layout
# A release laid out anew names its own settings and constraints on make's command line.
RELEASE_SETTINGS =
FUNC_SDC = constraints/func.sdc
PIN_LAYOUT =
LAYOUT_SCRIPTS = flow/settings.tcl tools/layout_hooks.tcl $(RELEASE_SETTINGS)
PNR = laypnr -exit
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit

.PHONY: floorplan place floorplan-check picture early cts route vt-recovery final congestion

# Each stage reads the database of the one before, so a stage reruns alone once its script changes.
define layout_stage
	mkdir -p $(LAYOUT_DIR)
	start=$$(date +%s); \
	$(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/times.txt
endef

$(LAYOUT_DIR)/01_floorplan.odb: flow/floorplan.tcl $(LAYOUT_SCRIPTS) $(SYNTH_DIR)/tbf.v constraints/func.sdc $(FUNC_SDC) \
		$(PIN_LAYOUT)
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/02_power_grid.odb: flow/power_grid.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/01_floorplan.odb
	$(call layout_stage,power_grid)

$(LAYOUT_DIR)/03_scan_insert.odb: flow/scan_insert.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/02_power_grid.odb
	$(call layout_stage,scan_insert)

$(LAYOUT_DIR)/04_place.odb: flow/place.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/03_scan_insert.odb
	$(call layout_stage,place)

$(LAYOUT_DIR)/05_scan_stitch.odb: flow/scan_stitch.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/04_place.odb
	$(call layout_stage,scan_stitch)

$(LAYOUT_DIR)/06_detail_place.odb: flow/detail_place.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/05_scan_stitch.odb
	$(call layout_stage,detail_place)

ROUTED_SCRIPTS = $(LAYOUT_SCRIPTS) flow/corners.tcl scripts/clock_report.tcl

$(LAYOUT_DIR)/07_cts.odb: flow/cts.tcl $(ROUTED_SCRIPTS) $(LAYOUT_DIR)/06_detail_place.odb
	$(call layout_stage,cts)

$(LAYOUT_DIR)/08_global_route.odb: flow/global_route.tcl $(ROUTED_SCRIPTS) $(LAYOUT_DIR)/07_cts.odb
	$(call layout_stage,global_route)

$(LAYOUT_DIR)/09_detail_route.odb: flow/detail_route.tcl $(ROUTED_SCRIPTS) $(LAYOUT_DIR)/08_global_route.odb
	$(call layout_stage,detail_route)

$(LAYOUT_DIR)/10_eco.odb: flow/eco.tcl $(ROUTED_SCRIPTS) $(LAYOUT_DIR)/09_detail_route.odb
	$(call layout_stage,eco)

$(LAYOUT_DIR)/10_vt_recovery.odb: flow/vt_recovery.tcl $(ROUTED_SCRIPTS) $(LAYOUT_DIR)/10_eco.odb
	$(call layout_stage,vt_recovery)

$(LAYOUT_DIR)/11_final.odb: flow/final.tcl $(ROUTED_SCRIPTS) $(LAYOUT_DIR)/10_vt_recovery.odb
	$(call layout_stage,final)

# congestion map from the global route's guides
$(LAYOUT_DIR)/08_global_route.guide: flow/route_guides.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/08_global_route.odb
	$(PNR) flow/route_guides.tcl > $(LAYOUT_DIR)/route_guides.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/route_guides.log; exit 1; }

$(LAYOUT_DIR)/congestion.png $(LAYOUT_DIR)/congestion.txt &: scripts/congestion_map.py $(LAYOUT_DIR)/08_global_route.odb \
		$(LAYOUT_DIR)/08_global_route.guide
	python3 scripts/congestion_map.py --lef-directory $(KIT)/lef --csv $(LAYOUT_DIR)/congestion.csv \
		--png $(LAYOUT_DIR)/congestion.png $(LAYOUT_DIR)/08_global_route.def $(LAYOUT_DIR)/08_global_route.guide \
		> $(LAYOUT_DIR)/congestion.txt

congestion: $(LAYOUT_DIR)/congestion.png $(LAYOUT_DIR)/congestion.txt

# The final stage also writes the sign-off DEF and netlist, which the GDS is streamed from.
FINAL_DIR = build/tbf/final

KIT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(wildcard $(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_*.lef)) \
	$(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46,$(KIT)/lef/$(macro).lef)
KIT_GDS = $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit ships no layout of its memories, so they stay empty cells in the GDS.
define stream_gds
	klayout -zz -r scripts/stream_gds.py -rd layout_def=$(1)/tbf.def -rd out=$(1)/tbf.gds \
		-rd tech=$(KIT)/KLayout/asap7.lyt -rd "lefs=$(KIT_LEFS)" -rd "cells=$(KIT_GDS)" -rd "allow_empty=fake.*" \
		> $(2)/stream_gds.log 2>&1 || { tail -n 20 $(2)/stream_gds.log; exit 1; }
endef

$(FINAL_DIR)/tbf.gds: scripts/stream_gds.py $(LAYOUT_DIR)/11_final.odb
	$(call stream_gds,$(FINAL_DIR),$(LAYOUT_DIR))

$(LAYOUT_DIR)/routed.png: flow/routed_picture.tcl $(LAYOUT_DIR)/11_final.odb
	$(PICTURE) flow/routed_picture.tcl > $(LAYOUT_DIR)/routed_picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/routed_picture.log; exit 1; }

floorplan: $(LAYOUT_DIR)/02_power_grid.odb

place: $(LAYOUT_DIR)/06_detail_place.odb

cts: $(LAYOUT_DIR)/07_cts.odb

route: $(LAYOUT_DIR)/10_eco.odb

vt-recovery: $(LAYOUT_DIR)/10_vt_recovery.odb

final: $(FINAL_DIR)/tbf.gds $(LAYOUT_DIR)/routed.png

# CI runs this on the globally placed design: make floorplan-check PLACED_STAGE=05_scan_stitch
PLACED_STAGE = 06_detail_place
floorplan-check: $(LAYOUT_DIR)/$(PLACED_STAGE).odb
	PLACED_DEF=$(LAYOUT_DIR)/$(PLACED_STAGE).def $(PNR) flow/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1; \
	status=$$?; grep -E "^(MISS|core|chains|floorplan check)" $(LAYOUT_DIR)/check_floorplan.log; \
	[ $$status -eq 0 ] && grep -q "^floorplan check: pass" $(LAYOUT_DIR)/check_floorplan.log

picture: $(LAYOUT_DIR)/placed.png

$(LAYOUT_DIR)/placed.png: flow/picture.tcl $(LAYOUT_DIR)/06_detail_place.odb
	$(PICTURE) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/picture.log; exit 1; }

early: $(LAYOUT_DIR)/$(PLACED_STAGE).odb
	signoff run signoff/tbf.toml --early $(LAYOUT_DIR)/$(PLACED_STAGE).def --out build/signoff-early-placed
