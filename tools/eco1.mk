# tool commands of functional ECO 1: synthesis of the patched copy
ECO_SYNTH_RUN = SYNTH_THREADS=$(THREADS) gatesyn --run-record $(ECO_DIR)/synth/run.json \
	$(PROJECT_DIR)/tools/synth.tcl $(ECO_DIR)/synth $(ECO_RTL_FILES)
