# equivalence of a netlist with the rtl: make equiv NETLIST=file.v, or a layout .odb

EQUIV_DIR ?= $(BUILD_DIR)/equiv
EQUIV_STAGES ?= $(BUILD_DIR)/synth/stages
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV_TOP = ncd
EQUIV_CLOCKS = core_clk ring_clk pcm_clk
EQUIV_CONSTANTS = scan_en=0 test_mode=0
EQUIV_REMOVED_PORTS = scan_out

# libraries: SS logic of every flavor the layout may use (SLVT on critical paths), macros as boxes
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_MACROS = fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64
equiv_cell_libs = $(foreach group,INVBUF_$(1)_SS_nldm_220122 AO_$(1)_SS_nldm_211120 OA_$(1)_SS_nldm_211120 SIMPLE_$(1)_SS_nldm_211120, \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group).lib.gz) $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
EQUIV_MACRO_LIBS = $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs one folder down
EQUIV_WORK = $(realpath $(EQUIV_DIR))

EQUIV_REF = gatesyn ref --top $(EQUIV_TOP) --threads $(EQUIV_THREADS) \
	$(addprefix --lib ,$(call equiv_cell_libs,LVT)) \
	$(addprefix --lib ,$(EQUIV_MACRO_LIBS)) \
	$(addprefix --blackbox ,$(EQUIV_MACROS)) \
	$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	--findings $(EQUIV_WORK)/inputs/ref.findings -o $(EQUIV_WORK)/inputs/ref.v $(RTL_FILES)

EQUIV_JOB = python3 $(PROJECT_DIR)/tools/equiv_job.py job --work $(EQUIV_WORK) --top $(EQUIV_TOP) \
	--golden inputs/ref.v --boxes inputs/ref.v.boxes --netlist inputs/net.v \
	$(addprefix --liberty ,$(call equiv_cell_libs,LVT) $(call equiv_cell_libs,RVT) $(call equiv_cell_libs,SLVT) $(EQUIV_MACRO_LIBS)) \
	$(addprefix --clock ,$(EQUIV_CLOCKS)) \
	$(addprefix --constant ,$(EQUIV_CONSTANTS)) \
	$(if $(wildcard $(EQUIV_STAGES)/hints.lec),--hints inputs/stages) \
	--wall $(EQUIV_WALL_S) --threads $(EQUIV_THREADS)

# a layout database is first written out as Verilog without its physical-only cells
ifneq ($(filter %.odb,$(NETLIST)),)
EQUIV_NETLIST = $(EQUIV_DIR)/netlists/$(notdir $(patsubst %/,%,$(dir $(NETLIST))))_$(basename $(notdir $(NETLIST))).v

$(EQUIV_NETLIST): $(NETLIST)
	@mkdir -p $(dir $@)
	ODB_FILE=$(abspath $<) VERILOG_FILE=$(abspath $@).part $(LAYOUT_SCRIPT) $(PROJECT_DIR)/tools/equiv_netlist.tcl > $@.log 2>&1 \
		|| { tail -20 $@.log; echo "equiv: $< could not be written as Verilog"; exit 1; }
	mv $@.part $@
else
EQUIV_NETLIST = $(NETLIST)
endif

$(EQUIV_DIR)/inputs:
	mkdir -p $@

.PHONY: equiv
equiv: $(EQUIV_NETLIST) | $(EQUIV_DIR)/inputs
	@test -n "$(NETLIST)" || { echo "equiv: no netlist given (make equiv NETLIST=path)"; exit 1; }
	@test -f "$(EQUIV_NETLIST)" || { echo "equiv: $(EQUIV_NETLIST) does not exist"; exit 1; }
	@test -d "$(EQUIV_WORK)" || { echo "equiv: no working folder under $(EQUIV_DIR)"; exit 1; }
	rm -rf $(EQUIV_WORK)/inputs/* $(EQUIV_WORK)/job.yaml $(EQUIV_WORK)/report.json $(EQUIV_WORK)/eqcheck.log

	$(EQUIV_REF) > $(EQUIV_WORK)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_WORK)/ref.log; echo "equiv: the reference could not be written from the rtl"; exit 1; }
	python3 $(PROJECT_DIR)/tools/equiv_job.py netlist $(EQUIV_NETLIST) $(EQUIV_WORK)/inputs/net.v \
		--top $(EQUIV_TOP) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS))
	$(if $(wildcard $(EQUIV_STAGES)/hints.lec),cp -r $(EQUIV_STAGES) $(EQUIV_WORK)/inputs/stages)
	$(EQUIV_JOB)

	@echo "eqcheck --config job.yaml in $(EQUIV_WORK)"
	@cd $(EQUIV_WORK) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	case $$status in \
	0) echo "equiv: $(NETLIST) is equal to the rtl" ;; \
	1) echo "equiv: FAIL, $(NETLIST) differs from the rtl (differences in $(EQUIV_WORK)/report.json)" ;; \
	2) echo "equiv: FAIL, no answer within $(EQUIV_WALL_S) s or the search gave up ($(EQUIV_WORK)/run.log)" ;; \
	3) echo "equiv: FAIL, the netlist was refused ($(EQUIV_WORK)/run.log)" ;; \
	4) echo "equiv: FAIL, the job, a library or the reference was refused ($(EQUIV_WORK)/run.log)" ;; \
	*) echo "equiv: FAIL, eqcheck could not run, exit $$status ($(EQUIV_WORK)/run.log)" ;; \
	esac; \
	tail -5 $(EQUIV_WORK)/run.log; \
	exit $$status
