# tool commands; the rest of the build names only the variables below

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

SYNTH_RUN = SYNTH_THREADS=$(THREADS) gatesyn --run-record $(BUILD_DIR)/synth/run.json \
	$(PROJECT_DIR)/tools/synth.tcl $(BUILD_DIR)/synth $(RTL_FILES)

# the platform sets its own list, so the scan-less flops go on the command line
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_R

# the platform adds fill of every flavour read; the detailed placer needs fill of each implant in use,
# which is LVT and SLVT, never RVT
LAYOUT_FILL = $(foreach flavour,L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(flavour)))

LAYOUT_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	WORK_HOME=$(BUILD_DIR)/flow \
	OPENROAD_EXE=/usr/local/bin/laypnr \
	NUM_CORES=$(THREADS) \
	PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	FILL_CELLS="$(LAYOUT_FILL)" \
	PNR_WIDE_LATE_NETS=1 PNR_CLOSE_REACHABLE=1

LAYOUT_RESULTS = $(BUILD_DIR)/flow/results/asap7/ncd/base
LAYOUT_SKIP_SYNTH = -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# stand-alone openroad for pictures and DEF reads (the layout tool's .odb is its own)
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# a layout script run on its own, as for DEF export
LAYOUT_SCRIPT = laypnr -exit

include $(PROJECT_DIR)/tools/equiv.mk

# timing ECO on the routed database, as a stage of its own
LAYOUT_ECO = $(LAYOUT_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/tools/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
include $(PROJECT_DIR)/tools/reset_x.mk
include $(PROJECT_DIR)/tools/staging_break.mk
include $(PROJECT_DIR)/tools/assertion_break.mk
include $(PROJECT_DIR)/tools/summary.mk
include $(PROJECT_DIR)/tools/handoff.mk
include $(PROJECT_DIR)/tools/model_check.mk
include $(PROJECT_DIR)/tools/ring_reset_gates.mk
include $(PROJECT_DIR)/tools/clipped_review.mk
include $(PROJECT_DIR)/tools/clock_slew.mk
