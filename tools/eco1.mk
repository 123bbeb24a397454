# tool commands of functional ECO 1: synthesis of the patched copy
ECO_SYNTH_RUN = SYNTH_THREADS=$(THREADS) gatesyn --run-record $(ECO_DIR)/synth/run.json \
	$(PROJECT_DIR)/tools/synth.tcl $(ECO_DIR)/synth $(ECO_RTL_FILES)

# the ECO's layout stage on the base's final database, then fill, final report and GDS of its own variant
ECO_LAYOUT_MAKE = $(LAYOUT_MAKE) FLOW_VARIANT=eco1
ECO_LAYOUT_RUN = $(ECO_LAYOUT_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=5_5_eco1 \
	ECO_PATCH=$(ECO_RESULTS)/patch.tcl ECO_CHAINS=$(ECO_RESULTS)/chains.tcl

# the last fixes on the ECO's routed database, in the same variant
ECO_FIX_RUN = $(ECO_LAYOUT_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco1_fix.tcl RUN_LOG_NAME_STEM=5_6_eco1_fix
