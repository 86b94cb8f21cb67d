CHECK_DIR = build/checks

# the design under the checks, the current release
CHECK_DB = $(R20_LAYOUT_DIR)/11_final.odb
CHECK_DEF = $(basename $(CHECK_DB)).def
CHECK_NETLIST = $(CHECK_DIR)/$(basename $(notdir $(CHECK_DB))).v
SIM_NETLIST = $(basename $(CHECK_NETLIST)).sim.v
SCAN_ORDER = $(basename $(CHECK_NETLIST)).scan_order.txt
FLOORPLAN_DEF = $(LAYOUT_DIR)/03_scan_insert.def
PLACED_DEF = $(LAYOUT_DIR)/06_detail_place.def

KIT_MODELS = $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
CHECK_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_*.lef) \
	$(patsubst %,$(KIT)/lef/%.lef,$(shell $(design) 'd["macros"]'))
SIMULATE = poppy sim -nospecify --threads 4 --timescale 1ns/1ps
# the reset check runs two simulations side by side
RESET_SIMULATE = poppy sim -nospecify --threads 2 --timescale 1ns/1ps

OWN_CHECKS = scan-shift reset-x vt-mix utilization-2.0 clock-skew-2.0

.PHONY: own-checks plant-database-fault macro-clock-gates $(OWN_CHECKS)

$(CHECK_NETLIST): $(CHECK_DB) flow/netlist.tcl $(LAYOUT_SCRIPTS)
	mkdir -p $(@D)
	NETLIST_DB=$(CHECK_DB) NETLIST_OUT=$(basename $@) $(PNR) flow/netlist.tcl > $(basename $@).log 2>&1 \
		|| { tail -n 20 $(basename $@).log; exit 1; }

# The kit models its cells in RVT alone, and each threshold of a cell has the same function.
$(SIM_NETLIST): $(CHECK_NETLIST)
	sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' $< > $@

# chain order traced in the database, also the scan description for test
$(SCAN_ORDER): $(CHECK_DB) scripts/scan_order.tcl flow/scan_chains.tcl
	mkdir -p $(@D)
	SCAN_DB=$(CHECK_DB) SCAN_ORDER=$@ $(PNR) scripts/scan_order.tcl > $(basename $@).log 2>&1 \
		|| { tail -n 20 $(basename $@).log; exit 1; }

# The chains are held to the record that the stage which stitched them wrote beside its database. Release 1.2
# changes no chain, so its database is held to release 1.1's record.
SCAN_RECORD = $(patsubst $(METAL_LAYOUT_DIR)/%,$(RELEASE_LAYOUT_DIR)/%,$(dir $(CHECK_DB)))scan_record.txt

# A base layout's stitch cuts each clock's flops into chains of equal count, so they differ by one flop at most. An
# ECO puts its flops where it can and is held to the longest chain alone.
BASE_LAYOUT_DIRS = $(LAYOUT_DIR)/ $(R20_LAYOUT_DIR)/ $(R30_LAYOUT_DIR)/ $(R31_LAYOUT_DIR)/ $(R40_LAYOUT_DIR)/
SCAN_SPREAD = $(if $(filter $(BASE_LAYOUT_DIRS),$(dir $(CHECK_DB))),--spread 1)

# The specification gives no shift time, so the longest chain is held to the smallest bound that the release's own
# clk_core flops meet in 15 chains of one clock each, read from the chains that its stitch wrote (7,691 flops need
# 513, a load of 5.13 us at 100 MHz). The 258 clk_apb flops fit in the last chain. An ECO is held to the bound of the
# layout that it changes, so flops that one release adds never loosen the bound of another.
SCAN_CHAINS = $(if $(SCAN_SPREAD),$(dir $(CHECK_DB)),$(LAYOUT_DIR)/)scan_chains.txt
SCAN_LONGEST = $$(awk '$$2 == "clk_core" {flops += $$3; chains++} END {if (chains) print int((flops + chains - 1) / chains)}' \
	$(SCAN_CHAINS))

scan-shift: $(CHECK_NETLIST) $(SIM_NETLIST) $(SCAN_ORDER)
	python3 scripts/scan_shift.py $(CHECK_NETLIST) --order $(SCAN_ORDER) --record $(SCAN_RECORD) \
		--longest $(SCAN_LONGEST) $(SCAN_SPREAD) --work $(CHECK_DIR)/scan_shift -- \
		$(SIMULATE) --top scan_shift_tb $(SIM_NETLIST) $(MACRO_MODELS) $(KIT_MODELS) scripts/scan_shift_tb.sv

reset-x: $(SIM_NETLIST)
	python3 scripts/reset_x.py --carrier tests/cases/nominal/carrier.hex -- \
		$(RESET_SIMULATE) --top reset_x_tb $(SIM_NETLIST) $(MACRO_MODELS) $(KIT_MODELS) scripts/reset_x_tb.sv

vt-mix:
	python3 scripts/vt_mix.py $(CHECK_DEF)

# The clock gates of the macro clock pins in the netlist drawn from the database, or in the one named by
# GATES_NETLIST, such as a synthesized netlist. The macros' Liberty tells their clock pins.
GATES_NETLIST = $(CHECK_NETLIST)
MACRO_LIBERTY = $(patsubst %,$(KIT)/lib/NLDM/%.lib,$(shell $(design) 'd["macros"]'))

macro-clock-gates: $(GATES_NETLIST)
	python3 scripts/macro_clock_gates.py $(GATES_NETLIST) --liberty $(MACRO_LIBERTY)

# clk_core skew at the registers and the macro clock pins of release 2.0, at most the tree's target at every corner
R20_WORST_PATHS = build/tbf/worst_paths.log

clock-skew-2.0: worst-paths
	python3 scripts/clock_skew.py $(R20_WORST_PATHS) --clock clk_core --at-most 30 --macros 12 --corners SS FF

utilization:
	python3 scripts/utilization.py --lef $(CHECK_LEFS) --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) \
		--settings flow/settings.tcl $(RELEASE_SETTINGS)

# A planted fault changes the database under the checks in place by a layout script of its own (FAULT_SCRIPT), and
# the files drawn from the database go with it.
plant-database-fault:
	mkdir -p $(CHECK_DIR)
	FAULT_DB=$(CHECK_DB) $(PNR) $(FAULT_SCRIPT) > $(CHECK_DIR)/fault.log 2>&1 \
		|| { tail -n 20 $(CHECK_DIR)/fault.log; exit 1; }
	tail -n 1 $(CHECK_DIR)/fault.log
	rm -f $(CHECK_NETLIST) $(SIM_NETLIST) $(SCAN_ORDER)

own-checks:
	status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; exit $$status
