# layout settings by stage; PROJECT_DIR is the checkout, BUILD_DIR the build folder

export DESIGN_NAME = ncd
export DESIGN_NICKNAME = ncd
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/ncd.sdc
export NCD_SDC = $(PROJECT_DIR)/constraints/ncd.sdc

# libraries: LVT logic with SLVT for critical cells, macros with their typical views at both corners
export ASAP7_USE_VT = LVT RVT SLVT
MACRO_NAMES = fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan: 3:2 outline, macros by script, pins at the streets
export DIE_AREA = 0 0 511.56 341.82
export CORE_AREA = 1.08 1.08 510.48 340.74
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/routing_layers.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TNS_END_PERCENT = 100

# power grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export SKIP_INCREMENTAL_REPAIR = 0

# threshold voltage stays as synthesis gave it: the repairs would otherwise turn most cells to SLVT,
# so SLVT is given only to the clock buffers and, after routing, to the cells of failing paths.
# RVT is read only for the port driver of the constraints and stays out of use by the dont-use list
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/sizing.tcl
export SKIP_VT_SWAP = 1
export SKIP_CRIT_VT_SWAP = 1

# clock tree: SLVT buffers, since the derates act on the whole insertion delay
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -buf_list "BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_grt.tcl
export ROUTING_LAYER_ADJUSTMENT = 0.25
export SKIP_ANTENNA_REPAIR = 0

# scan: flops swapped after the floorplan, chains stitched after the first global placement
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# final report: M8 and M9 get the extraction rules' resistance
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/supply_rc.tcl
