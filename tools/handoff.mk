# hand-off views of the final layout, each read back by the tool that takes it: make handoff
# HANDOFF_DIR can lie outside BUILD_DIR, so that a layout is only read from there

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
# the views of release 1.4 are the ECO's layout, its own flow variant
HANDOFF_RESULTS ?= $(LAYOUT_RESULTS)
HANDOFF_VARIANT ?= base
HANDOFF_READ = $(HANDOFF_DIR)/read
HANDOFF_MODES = func shift
HANDOFF_SPEF_CORNERS = SS TT FF
HANDOFF_MODEL_CORNERS = SS FF
handoff_flow_corner = $(if $(filter SS,$(1)),WC,BC)

# ports the models leave without arcs: the flow's constraints hold test_mode at 0,
# and nothing reads the top byte of s_axis_tdata
HANDOFF_UNTIMED = test_mode $(foreach bit,56 57 58 59 60 61 62 63,s_axis_tdata[$(bit)])

# layers the GDS must draw: every metal and the vias between them
HANDOFF_GDS_LAYERS = M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8
HANDOFF_LAYER_MAP = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# names and annotation are the same at every corner, so the timer's read-backs link the slow libraries
HANDOFF_STA_LIBS = $(foreach flavour,LVT RVT SLVT,$(call equiv_cell_libs,$(flavour))) $(EQUIV_MACRO_LIBS)
HANDOFF_STA = sta -no_init -no_splash -exit
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_LAYOUT_RUN = $(LAYOUT_MAKE) run FLOW_VARIANT=$(HANDOFF_VARIANT) HANDOFF_DIR=$(HANDOFF_DIR) \
	LOG_DIR=$(HANDOFF_DIR)/logs REPORTS_DIR=$(HANDOFF_DIR)/logs OBJECTS_DIR=$(HANDOFF_DIR)/logs

HANDOFF_LAYOUT_VIEWS = $(addprefix $(HANDOFF_DIR)/,ncd.v ncd_logic.v ncd.lef $(HANDOFF_SPEF_CORNERS:%=ncd_%.spef))
HANDOFF_MODEL_SDC = $(HANDOFF_DIR)/inputs/ncd_model.sdc
HANDOFF_WRAPPER = $(HANDOFF_DIR)/inputs/ncd_wrapper.v

HANDOFF_VIEWS = ncd.gds ncd.lef ncd.v ncd_logic.v $(HANDOFF_MODEL_CORNERS:%=ncd_%.lib) \
	$(HANDOFF_SPEF_CORNERS:%=ncd_%.spef) $(HANDOFF_MODES:%=ncd_%.sdc)
HANDOFF_READS = read/gds.log read/netlist.log read/lef_lib.log $(HANDOFF_MODEL_CORNERS:%=read/liberty_%.log) \
	$(HANDOFF_MODES:%=read/sdc_%.log) $(HANDOFF_SPEF_CORNERS:%=read/spef_%.log)

.PHONY: handoff
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_READS))
	python3 $(PROJECT_DIR)/scripts/check_handoff.py summary $(HANDOFF_DIR) --views $(HANDOFF_VIEWS) --reads $(HANDOFF_READS)

# views
$(HANDOFF_DIR)/ncd.gds: $(HANDOFF_RESULTS)/6_final.gds
	@mkdir -p $(dir $@)
	rm -f $@
	cp $< $@

# a failed session removes every view it writes, so none is left looking up to date
$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF_RESULTS)/6_final.odb $(PROJECT_DIR)/flow/handoff_views.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	rm -f $(HANDOFF_LAYOUT_VIEWS)
	$(HANDOFF_LAYOUT_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_views.tcl RUN_LOG_NAME_STEM=views \
		HANDOFF_SPEF_CORNERS="$(HANDOFF_SPEF_CORNERS)" > /dev/null \
		|| { rm -f $(HANDOFF_LAYOUT_VIEWS); tail -20 $(HANDOFF_DIR)/logs/views.log; echo "handoff: netlists, abstract or parasitics not written"; exit 1; }

$(HANDOFF_MODES:%=$(HANDOFF_DIR)/ncd_%.sdc): $(HANDOFF_DIR)/ncd_%.sdc: $(HANDOFF_RESULTS)/6_final.odb \
		$(HANDOFF_DIR)/ncd_SS.spef $(HANDOFF_DIR)/ncd_FF.spef $(PROJECT_DIR)/constraints/ncd.sdc $(PROJECT_DIR)/flow/handoff_sdc.tcl
	rm -f $@
	$(HANDOFF_LAYOUT_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$* \
		SIGNOFF_MODE=$* HANDOFF_SDC=$@ HANDOFF_SPEFS="WC $(HANDOFF_DIR)/ncd_SS.spef BC $(HANDOFF_DIR)/ncd_FF.spef" > /dev/null \
		|| { rm -f $@; tail -20 $(HANDOFF_DIR)/logs/sdc_$*.log; echo "handoff: constraints of mode $* not written"; exit 1; }

# write_timing_model counts a port's driving cell into its arcs, so the models are made without it
$(HANDOFF_MODEL_SDC): $(PROJECT_DIR)/constraints/ncd.sdc
	@mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -n set_driving_cell $@ || { rm -f $@; echo "handoff: a driving cell is left in $@"; exit 1; }

# one session a corner, since with both loaded the fast model takes the slow clock-to-output.
# The session also measures the reset pins under the reset bound, and their setup tables are then raised to it
HANDOFF_RESETS = core_rst_n ring_rst_n pcm_rst_n
HANDOFF_MODEL_WORK = $(HANDOFF_DIR)/timing_model

$(HANDOFF_MODEL_CORNERS:%=$(HANDOFF_DIR)/ncd_%.lib): $(HANDOFF_DIR)/ncd_%.lib: $(HANDOFF_MODEL_SDC) \
		$(HANDOFF_DIR)/ncd_%.spef $(HANDOFF_RESULTS)/6_final.odb $(PROJECT_DIR)/flow/handoff_timing_model.tcl \
		$(PROJECT_DIR)/scripts/raise_reset_checks.py
	@mkdir -p $(HANDOFF_MODEL_WORK)
	rm -f $@ $(HANDOFF_MODEL_WORK)/ncd_$*_written.lib $(HANDOFF_MODEL_WORK)/resets_$*.tsv
	$(HANDOFF_LAYOUT_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_timing_model.tcl RUN_LOG_NAME_STEM=model_$* \
		CORNERS=$(call handoff_flow_corner,$*) HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_MODEL_SDC) \
		HANDOFF_SPEF=$(HANDOFF_DIR)/ncd_$*.spef HANDOFF_LIB=$(HANDOFF_MODEL_WORK)/ncd_$*_written.lib \
		HANDOFF_RESETS="$(HANDOFF_RESETS)" HANDOFF_RESET_FIGURES=$(HANDOFF_MODEL_WORK)/resets_$*.tsv > /dev/null \
		|| { tail -20 $(HANDOFF_DIR)/logs/model_$*.log; echo "handoff: timing model at $* not written"; exit 1; }
	python3 $(PROJECT_DIR)/scripts/raise_reset_checks.py $(HANDOFF_MODEL_WORK)/ncd_$*_written.lib \
		$(HANDOFF_MODEL_WORK)/resets_$*.tsv --corner $* --resets $(HANDOFF_RESETS) -o $@ \
		|| { rm -f $@; echo "handoff: reset checks of the timing model at $* not raised"; exit 1; }

# read-backs: a failed one keeps its log as .failed
$(HANDOFF_READ)/gds.log: $(HANDOFF_DIR)/ncd.gds $(PROJECT_DIR)/scripts/check_handoff.py
	@mkdir -p $(dir $@)
	rm -f $@
	$(HANDOFF_PYTHON) $(PROJECT_DIR)/scripts/check_handoff.py gds $< --tech $(HANDOFF_LAYER_MAP) --top ncd \
		--layers $(HANDOFF_GDS_LAYERS) > $@ 2>&1 \
		|| { mv $@ $@.failed; tail -20 $@.failed; echo "handoff: $< did not read back"; exit 1; }

$(HANDOFF_WRAPPER):
	@mkdir -p $(dir $@)
	printf 'module ncd_wrapper ();\n  ncd u_ncd ();\nendmodule\n' > $@

$(HANDOFF_READ)/lef_lib.log: $(HANDOFF_DIR)/ncd.lef $(HANDOFF_MODEL_CORNERS:%=$(HANDOFF_DIR)/ncd_%.lib) \
		$(HANDOFF_WRAPPER) $(PROJECT_DIR)/flow/handoff_read.tcl
	@mkdir -p $(dir $@)
	rm -f $@
	$(HANDOFF_LAYOUT_RUN) LOG_DIR=$(HANDOFF_READ) RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_read.tcl RUN_LOG_NAME_STEM=lef_lib \
		HANDOFF_MODEL_CORNERS="$(HANDOFF_MODEL_CORNERS)" HANDOFF_WRAPPER=$(HANDOFF_WRAPPER) > /dev/null \
		|| { mv $@ $@.failed; tail -20 $@.failed; echo "handoff: ncd.lef and the timing models did not link"; exit 1; }

$(HANDOFF_READ)/netlist.log: $(HANDOFF_DIR)/ncd.v $(PROJECT_DIR)/flow/handoff_read_netlist.tcl
	@mkdir -p $(dir $@)
	rm -f $@
	$(HANDOFF_LAYOUT_RUN) LOG_DIR=$(HANDOFF_READ) RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_read_netlist.tcl RUN_LOG_NAME_STEM=netlist > /dev/null \
		|| { mv $@ $@.failed; tail -20 $@.failed; echo "handoff: ncd.v did not link"; exit 1; }

$(HANDOFF_MODEL_CORNERS:%=$(HANDOFF_READ)/liberty_%.log): $(HANDOFF_READ)/liberty_%.log: $(HANDOFF_DIR)/ncd_%.lib \
		$(PROJECT_DIR)/scripts/check_handoff.py
	@mkdir -p $(dir $@)
	rm -f $@
	python3 $(PROJECT_DIR)/scripts/check_handoff.py liberty $< --untimed $(foreach port,$(HANDOFF_UNTIMED),'$(port)') > $@ 2>&1 \
		|| { mv $@ $@.failed; tail -20 $@.failed; echo "handoff: $< lacks pins, capacitances or arcs"; exit 1; }

$(HANDOFF_MODES:%=$(HANDOFF_READ)/sdc_%.log) $(HANDOFF_SPEF_CORNERS:%=$(HANDOFF_READ)/spef_%.log): export HANDOFF_LIBS = $(HANDOFF_STA_LIBS)

$(HANDOFF_MODES:%=$(HANDOFF_READ)/sdc_%.log): $(HANDOFF_READ)/sdc_%.log: $(HANDOFF_DIR)/ncd_%.sdc \
		$(HANDOFF_DIR)/ncd_logic.v $(PROJECT_DIR)/flow/handoff_read_timing.tcl
	@mkdir -p $(dir $@)
	rm -f $@
	HANDOFF_NETLIST=$(HANDOFF_DIR)/ncd_logic.v HANDOFF_SDC=$< $(HANDOFF_STA) $(PROJECT_DIR)/flow/handoff_read_timing.tcl > $@ 2>&1 \
		|| { mv $@ $@.failed; tail -20 $@.failed; echo "handoff: $< did not read back on the final netlist"; exit 1; }

$(HANDOFF_SPEF_CORNERS:%=$(HANDOFF_READ)/spef_%.log): $(HANDOFF_READ)/spef_%.log: $(HANDOFF_DIR)/ncd_%.spef \
		$(HANDOFF_DIR)/ncd_logic.v $(PROJECT_DIR)/flow/handoff_read_timing.tcl
	@mkdir -p $(dir $@)
	rm -f $@
	HANDOFF_NETLIST=$(HANDOFF_DIR)/ncd_logic.v HANDOFF_SPEF=$< $(HANDOFF_STA) $(PROJECT_DIR)/flow/handoff_read_timing.tcl > $@ 2>&1 \
		|| { mv $@ $@.failed; tail -20 $@.failed; echo "handoff: $< did not annotate the final netlist"; exit 1; }
