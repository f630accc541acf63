# ==============================================================================
# eco.mk : tool recipes of the functional change of release 3.1
# ==============================================================================

# $(call synthesize_block,TOP,FILES,SDC,DIR) synthesizes a block of its own
# with the script of the design, such as the cells of a functional change.
define synthesize_block
	@mkdir -p $(4)
	rm -rf $(4)/stages
	SYNTH_TOP=$(1) SYNTH_DIR=$(4) RTL_FILES="$(2)" RTL_DEFINES="" SDC_FILE=$(3) \
	STD_SLOW_LIB=$(STD_SLOW_LIB) SRAM_SLOW_LIB=$(SRAM_SLOW_LIB) \
	TECH_LEF=$(TECH_LEF) STD_LEF=$(STD_LEF) SRAM_LEF=$(SRAM_LEF) \
	SYNTH_CLOCK_GATING=0 SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTH) --run-record $(4)/run.json tools/synth.tcl > $(4)/synth.log 2>&1 \
	|| { tail -n 20 $(4)/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR)|FLOW-040' $(4)/synth.log || true
	@cat $(4)/cells.rpt
endef
