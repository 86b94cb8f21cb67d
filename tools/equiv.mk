EQUIV_DIR = build/tbf/equiv
PLACED_EQUIV_NETLIST = $(LAYOUT_DIR)/06_detail_place.equiv.v
EQUIV_NETLIST = $(PLACED_EQUIV_NETLIST)
EQUIV_RTL_FILES = $(BASE_RTL_FILES)
EQUIV_SYNTH_DIR = $(SYNTH_DIR)
EQUIV_MACROS := $(shell $(design) 'd["macros"]')
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
	$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(foreach macro,$(EQUIV_MACROS),$(KIT)/lib/NLDM/$(macro).lib)
EQUIV_COMMA = ,
EQUIV_SPACE := $() $()

.PHONY: equiv

$(PLACED_EQUIV_NETLIST): flow/netlist.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/06_detail_place.odb
	$(PNR) flow/netlist.tcl > $(LAYOUT_DIR)/netlist.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/netlist.log; exit 1; }

# The reference leaves out the scan outputs, which the RTL ties low and only the stitched netlist drives.
$(EQUIV_DIR)/inputs/ref.v: design.json $(EQUIV_RTL_FILES) tools/equiv.mk
	mkdir -p $(@D)
	gatesyn ref --top tbf $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --findings $(@D)/ref.findings \
		-o $@ $(EQUIV_RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -n 30 $(@D)/ref.log; exit 1; }

$(EQUIV_DIR)/inputs/netlist.v: $(EQUIV_NETLIST)
	mkdir -p $(@D)
	cp $< $@

# Both clocks are listed and control_rule is off, so glitches on clocks and resets and the crossings between the two
# clocks are not judged here. scan_en is held low, the functional mode.
$(EQUIV_DIR)/job.yaml: tools/equiv.mk $(EQUIV_SYNTH_DIR)/tbf.v
	mkdir -p $(@D)
	printf '%s\n' \
		"input_paths:" \
		"  - ['inputs/ref.v', 'inputs/ref.v.boxes']" \
		"  - ['inputs/netlist.v', 'inputs/ref.v.boxes']" \
		"verilog_design1_top: 'tbf'" \
		"verilog_design2_top: 'tbf'" \
		"liberty_files: [$(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(strip $(EQUIV_LIBS)))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [clk_core, clk_apb]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['$(realpath $(EQUIV_SYNTH_DIR)/stages)']" \
		"threads: 4" \
		"budget_wall_s: 1200" \
		"report_json: report.json" \
		"log_file: eqcheck.log" > $@

# The checker refuses a path through a symbolic link, so it runs in the real folder, with its inputs one below.
equiv: $(EQUIV_DIR)/inputs/ref.v $(EQUIV_DIR)/inputs/netlist.v $(EQUIV_DIR)/job.yaml
	(cd $(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > run.log 2>&1); \
	status=$$?; grep -h "Verdict" $(EQUIV_DIR)/run.log || tail -n 20 $(EQUIV_DIR)/run.log; exit $$status

# Release 1.1: the final netlist of the ECO against the patched RTL, with the ECO's synthesis stages as hints.
ECO_EQUIV_NETLIST = $(RELEASE_LAYOUT_DIR)/11_final.equiv.v

# the final netlist of a release built on another's database, in its own layout folder
build/tbf/%/layout/11_final.equiv.v: flow/netlist.tcl $(LAYOUT_SCRIPTS) build/tbf/%/layout/11_final.odb
	NETLIST_DB=$(@D)/11_final.odb NETLIST_OUT=$(@D)/11_final $(PNR) flow/netlist.tcl > $(@D)/netlist.log 2>&1 \
		|| { tail -n 30 $(@D)/netlist.log; exit 1; }

.PHONY: eco-equiv

eco-equiv: $(ECO_EQUIV_NETLIST) $(ECO_SYNTH_DIR)/tbf.v
	$(MAKE) --no-print-directory equiv EQUIV_DIR=$(RELEASE_DIR)/equiv EQUIV_NETLIST=$(ECO_EQUIV_NETLIST) \
		EQUIV_RTL_FILES="$(ECO_RTL_FILES)" EQUIV_SYNTH_DIR=$(ECO_SYNTH_DIR)
