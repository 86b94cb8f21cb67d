SYNTH_DIR = build/tbf/synth

$(SYNTH_DIR)/tbf.v: tools/synthesis.tcl constraints/func.sdc design.json $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synthesis.tcl $(SYNTH_DIR) $(RTL_FILES) \
		> $(SYNTH_DIR)/synthesis.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synthesis.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synthesis.log
