# Static drop on the database under the checks, with every macro at a set power and the activity of the workload
# run on that database's netlist at the given core period. The settings and the period are release 2.0's by default
# (IR_SETTINGS= for releases 1.0 to 1.2, and IR_PERIOD_NS=1 for the 1.0 ns releases).
IR_PERIOD_NS := $(shell python3 -c \
	'import json; print(json.load(open("eco/design_2_0.json"))["clocks"][0]["period_ns"])')
IR_SETTINGS = $(R20_SETTINGS)
IR_MACRO_MW = 3.0
IR_VCD = $(CHECK_DIR)/workload_$(IR_PERIOD_NS)ns.vcd
IR_LOG = $(CHECK_DIR)/ir_drop_$(IR_MACRO_MW)mW.log

.PHONY: ir-drop

$(IR_VCD): $(SIM_NETLIST) $(MACRO_MODELS) $(BENCH_FILES) scripts/workload_vcd_tb.sv
	$(SIMULATE) --top workload_vcd_tb $(SIM_NETLIST) $(MACRO_MODELS) $(KIT_MODELS) $(BENCH_FILES) \
		scripts/workload_vcd_tb.sv +test=workload +period_ns=$(IR_PERIOD_NS) +vcd=$@ > $(basename $@).log 2>&1; \
	[ "$$(tail -n 1 $(basename $@).log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(basename $@).log \
		|| { tail -n 20 $(basename $@).log; exit 1; }

ir-drop: $(IR_VCD) flow/ir_drop.tcl $(ROUTED_SCRIPTS)
	RELEASE_SETTINGS=$(IR_SETTINGS) IR_DB=$(CHECK_DB) IR_VCD=$(IR_VCD) IR_PERIOD_NS=$(IR_PERIOD_NS) IR_MACRO_MW=$(IR_MACRO_MW) IR_DIR=$(CHECK_DIR) \
		$(PNR) flow/ir_drop.tcl > $(IR_LOG) 2>&1 || { tail -n 20 $(IR_LOG); exit 1; }
	grep -E "^(activity|power|leakage|ir drop)" $(IR_LOG)
