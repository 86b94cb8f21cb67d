LAYOUT_DIR = build/tbf/layout
LAYOUT_SCRIPTS = flow/settings.tcl
PNR = laypnr -exit
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit

.PHONY: floorplan place floorplan-check picture early

# Each stage reads the database of the one before, so a stage reruns alone once its script changes.
define layout_stage
	mkdir -p $(LAYOUT_DIR)
	start=$$(date +%s); \
	$(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/times.txt
endef

$(LAYOUT_DIR)/01_floorplan.odb: flow/floorplan.tcl $(LAYOUT_SCRIPTS) $(SYNTH_DIR)/tbf.v constraints/func.sdc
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

floorplan: $(LAYOUT_DIR)/02_power_grid.odb

place: $(LAYOUT_DIR)/06_detail_place.odb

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
