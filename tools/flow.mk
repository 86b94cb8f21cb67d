BASE_SYNTH_DIR = build/tbf/synth
# the netlist that the layout stages start from, release 1.0's unless a trial gives its own
SYNTH_DIR = $(BASE_SYNTH_DIR)

# synthesis of the files $(2) into the folder $(1) under the constraints $(3), release 1.x's by default, keeping the
# best of $(4) builds (1 by default)
define synthesize
	mkdir -p $(1)
	gatesyn --run-record $(1)/run.json tools/synthesis.tcl $(1) $(if $(3),$(3),constraints/func.sdc) $(if $(4),$(4),1) \
		$(2) \
		> $(1)/synthesis.log 2>&1 || { tail -n 30 $(1)/synthesis.log; exit 1; }
	grep -h "FLOW-040" $(1)/synthesis.log
endef

# release 1.0, from its sources taken back from the head's
$(BASE_SYNTH_DIR)/tbf.v: tools/synthesis.tcl constraints/func.sdc eco/design_1_0.json $(BASE_RTL_FILES)
	$(call synthesize,$(BASE_SYNTH_DIR),$(BASE_RTL_FILES))
