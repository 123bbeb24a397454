PROJECT_DIR := $(CURDIR)
BUILD_DIR := $(CURDIR)/build

# the hand-off views of release 1.4 come from the ECO's layout
HANDOFF_RESULTS = $(BUILD_DIR)/flow/results/asap7/ncd/eco1
HANDOFF_VARIANT = eco1

include tools/tools.mk
include tools/reset_proof.mk
include tools/eco1.mk
include tools/bench_lanes.mk

.DEFAULT_GOAL := all

RTL_FILES := $(shell python3 scripts/design_files.py)

.PHONY: clock-slew-signoff clock-slew-signoff-eco1 equiv-base signoff-side clock-arrivals eco-src eco-synth eco1 eco1-route eco1-equiv own-checks-eco1 signoff-command-eco1 bench-eco1 census bus-census eco eco-once own-checks signoff signoff-command timing ci model-test bench early check-floorplan all synth floorplan place cts route final signoff ci model cases test clean-layout

all: final

# a stage reruns when the content of its inputs changes, not their dates
$(BUILD_DIR)/synth/inputs.sha: FORCE
	@mkdir -p $(dir $@)
	@python3 scripts/content_stamp.py $@ $(RTL_FILES) tools/synth.tcl constraints/ncd.sdc

$(BUILD_DIR)/synth/synth.v: $(BUILD_DIR)/synth/inputs.sha
	$(SYNTH_RUN) > $(BUILD_DIR)/synth/synth.log 2>&1 || (tail -40 $(BUILD_DIR)/synth/synth.log; exit 1)

synth: $(BUILD_DIR)/synth/synth.v

$(LAYOUT_RESULTS)/1_2_yosys.v: $(BUILD_DIR)/synth/synth.v FORCE
	@mkdir -p $(dir $@)
	cmp -s $< $@ || (cp $< $@ && rm -f $(LAYOUT_RESULTS)/1_synth.*)
	cmp -s constraints/ncd.sdc $(LAYOUT_RESULTS)/1_2_yosys.sdc || (cp constraints/ncd.sdc $(LAYOUT_RESULTS)/1_2_yosys.sdc && rm -f $(LAYOUT_RESULTS)/1_synth.*)

# a layout stage reruns when its inputs change in content (netlist, constraints, settings, its scripts)
floorplan place cts route: $(LAYOUT_RESULTS)/1_2_yosys.v
	python3 scripts/stage_stamp.py $(LAYOUT_RESULTS)
	$(LAYOUT_MAKE) $(LAYOUT_SKIP_SYNTH) $@

# the kit's KLayout technology turns the DEF's regions and placement blockages into shapes on layers that
# its layer map does not name, and the merge gave them a number of its own (31/0 for the floorplan's regions),
# so the GDS merge reads the DEF with a copy that has both switched off
LAYOUT_GDS_TECH = $(BUILD_DIR)/flow/asap7_gds.lyt
$(LAYOUT_GDS_TECH): $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt FORCE
	@mkdir -p $(dir $@)
	sed -e 's|<produce-regions>true<|<produce-regions>false<|' \
		-e 's|<produce-placement-blockages>true<|<produce-placement-blockages>false<|' $< > $@.new
	@grep -q '<produce-regions>false<' $@.new && grep -q '<produce-placement-blockages>false<' $@.new \
		|| { rm -f $@.new; echo "final: $< has no region or placement blockage switch to turn off"; exit 1; }
	cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# the routed-timing ECO runs once on each routed database, then fill and GDS
final: route $(LAYOUT_GDS_TECH)
	$(MAKE) eco-once
	$(LAYOUT_MAKE) $(LAYOUT_SKIP_SYNTH) KLAYOUT_TECH_FILE=$(LAYOUT_GDS_TECH) finish

clean-layout:
	$(LAYOUT_MAKE) clean_floorplan clean_place clean_cts clean_route clean_finish

FORCE:

# timing report of a saved stage: make timing STAGE=3_place
STAGE ?= 3_place
timing:
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(STAGE) \
		STAGE_ODB=$(STAGE).odb STAGE_SDC=$(STAGE).sdc > /dev/null

# DEF of a saved stage, for the checks and pictures
$(LAYOUT_RESULTS)/%.def: $(LAYOUT_RESULTS)/%.odb
	cd $(LAYOUT_RESULTS) && ODB_FILE=$*.odb DEF_FILE=$*.def $(LAYOUT_SCRIPT) $(PROJECT_DIR)/flow/write_def.tcl > $(BUILD_DIR)/def_$*.log 2>&1

model-test:
	python3 -m pytest -q tests

bench:
	signoff run signoff/ncd.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD_DIR)/signoff/bench

bench-eco1: eco-src
	signoff run signoff/ncd_eco1.toml --only lock,design,bench -j 4 --out $(BUILD_DIR)/signoff/bench-eco1

early: $(LAYOUT_RESULTS)/3_place.def
	signoff run signoff/ncd.toml --early $(LAYOUT_RESULTS)/3_place.def -j 4 --out $(BUILD_DIR)/signoff/early

check-floorplan: $(LAYOUT_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py $(LAYOUT_RESULTS)/3_place.def --config flow/config.mk --chains $(LAYOUT_RESULTS)/scan_chains.json

ci: model-test bench bench-eco1 bench-lanes reset-x reset-proof
	$(MAKE) route
	$(MAKE) eco-once
	mkdir -p $(BUILD_DIR)/equiv
	$(MAKE) equiv NETLIST=$(LAYOUT_RESULTS)/5_route.odb
	$(MAKE) early check-floorplan
	$(MAKE) $(BUILD_DIR)/route_figures.txt
	python3 scripts/route_checks.py $(LAYOUT_RESULTS) $(BUILD_DIR)/route_figures.txt signoff/pending

# figures of the routed stage for the landing checks
$(BUILD_DIR)/route_figures.txt: $(LAYOUT_RESULTS)/5_route.odb
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/route_report.tcl RUN_LOG_NAME_STEM=route_report \
		STAGE_ODB=5_route.odb STAGE_SDC=5_route.sdc FIGURES_FILE=$@ > /dev/null

# a layout stage on the saved databases as they are, without checking the netlist first
STAGE_ONLY ?= finish
stage-only: $(LAYOUT_GDS_TECH)
	$(LAYOUT_MAKE) $(LAYOUT_SKIP_SYNTH) KLAYOUT_TECH_FILE=$(LAYOUT_GDS_TECH) $(STAGE_ONLY)

# own sign-off scripts on the final layout
FINAL_DEF = $(LAYOUT_RESULTS)/6_final.def
FINAL_NETLIST = $(LAYOUT_RESULTS)/6_final.v
own-checks:
	@status=0; \
	$(MAKE) reset-x || status=1; \
	python3 scripts/check_floorplan.py $(FINAL_DEF) --config flow/config.mk --chains $(LAYOUT_RESULTS)/scan_chains.json || status=1; \
	python3 scripts/clock_trunks.py $(FINAL_DEF) $(BUILD_DIR)/clock_trunks.txt || status=1; \
	python3 scripts/vt_share.py $(FINAL_NETLIST) || status=1; \
	python3 scripts/scan_shift.py $(FINAL_NETLIST) $(LAYOUT_RESULTS)/scan_chains.json --work $(BUILD_DIR)/scan_shift --threads 4 || status=1; \
	$(MAKE) ring-reset-gates || status=1; \
	echo "own checks of the base: $$( [ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

# the whole sign-off: every stage of the base to GDS and the ECO on it, then the command on the base beside
# both equivalence checks and the base's own scripts, then the command on the ECO beside its own scripts;
# each own-checks target runs every check and fails if any failed. The two commands side by side ran out of
# the machine's 47 GB (r108: each took about 10 GB, and a scan-shift build 7.5 GB), so they run in turn.
# Where signoff/pending lists nothing, the command applies the release bars, which compare the figures with
# runs/signoff.csv; otherwise it records them there. It takes only one of the two in a run.
SIGNOFF_JOBS ?= 10
SIGNOFF_OUT = $(BUILD_DIR)/signoff/full
SIGNOFF_BARS = $(if $(strip $(shell grep -v '^\s*\(#\|$$\)' signoff/pending)),--record,--release)
signoff:
	$(MAKE) final
	$(MAKE) eco1
	status=0; \
	$(MAKE) -k -j2 signoff-command signoff-side || status=1; \
	$(MAKE) clock-slew-signoff || status=1; \
	$(MAKE) -k -j2 signoff-command-eco1 own-checks-eco1 || status=1; \
	$(MAKE) clock-slew-signoff-eco1 || status=1; \
	exit $$status

# clock-path transitions on the sign-off's own parasitics, after each command: the command's electrical check
# did not report clock-path pins over the constraints' 45 ps limit, and this report stands in for it there;
# the flow's extraction read long clock nets up to 2.3 ps below the sign-off's in r111, so it is not used
clock-slew-signoff:
	$(MAKE) clock-slew CLOCK_SLEW_PARASITICS=$(SIGNOFF_OUT)/parasitics CLOCK_SLEW_DIR=$(BUILD_DIR)/clock_slew

clock-slew-signoff-eco1:
	$(MAKE) clock-slew CLOCK_SLEW_LAYOUT=$(ECO_RESULTS) CLOCK_SLEW_PARASITICS=$(BUILD_DIR)/signoff/eco1/parasitics \
		CLOCK_SLEW_DIR=$(ECO_DIR)/clock_slew

# beside the base's sign-off, one after another: both equivalence checks and the own checks of the base
signoff-side:
	@status=0; \
	$(MAKE) equiv-base || status=1; \
	$(MAKE) eco1-equiv || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

equiv-base:
	mkdir -p $(BUILD_DIR)/equiv
	$(MAKE) equiv NETLIST=$(FINAL_NETLIST)

signoff-command:
	signoff run signoff/ncd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_BARS) \
		-D layout=$(LAYOUT_RESULTS) -D synth=$(BUILD_DIR)/synth --out $(SIGNOFF_OUT) > $(BUILD_DIR)/signoff.log 2>&1; \
		status=$$?; tail -60 $(BUILD_DIR)/signoff.log; exit $$status

signoff-command-eco1:
	signoff run signoff/ncd_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_BARS) \
		-D layout=$(ECO_RESULTS) -D synth=$(ECO_DIR)/synth --out $(BUILD_DIR)/signoff/eco1 > $(BUILD_DIR)/signoff_eco1.log 2>&1; \
		status=$$?; tail -60 $(BUILD_DIR)/signoff_eco1.log; exit $$status

# routed-timing ECO; eco-once skips a database that the ECO wrote itself
eco:
	$(LAYOUT_ECO)
	cd $(LAYOUT_RESULTS) && sha1sum 5_route.odb > 5_route.eco

eco-once:
	@if [ -f $(LAYOUT_RESULTS)/5_route.eco ] && (cd $(LAYOUT_RESULTS) && sha1sum --status -c 5_route.eco); then \
		echo "eco: 5_route.odb is already the ECO's"; \
	else \
		$(MAKE) eco; \
	fi

# placed cells by stage, kind and place, and synthesized cells by unit
CENSUS_STAGES = 2_1_floorplan 3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt 5_route_pre_eco 6_final
census:
	mkdir -p $(BUILD_DIR)/census
	for stage in $(CENSUS_STAGES); do \
		RESULTS_DIR=$(LAYOUT_RESULTS) STAGE_ODB=$$stage.odb CENSUS_FILE=$(BUILD_DIR)/census/$$stage.txt \
			$(LAYOUT_SCRIPT) flow/cell_census.tcl > $(BUILD_DIR)/census/$$stage.log 2>&1 || exit 1; \
	done
	python3 scripts/cell_census.py $(foreach stage,$(CENSUS_STAGES),$(BUILD_DIR)/census/$(stage).txt) | tee $(BUILD_DIR)/census/census.txt
	python3 scripts/synth_units.py $(BUILD_DIR)/synth/synth.v | tee $(BUILD_DIR)/census/units.txt

# repeater trees of a routed stage by bus at the slow corner. BUS_CENSUS_SPEF names parasitics to read;
# without it the routed database is extracted in the same session
BUS_CENSUS_RESULTS ?= $(LAYOUT_RESULTS)
BUS_CENSUS_ODB ?= 6_final.odb
BUS_CENSUS_SDC ?= 6_1_fill.sdc
BUS_CENSUS_SPEF ?=
BUS_CENSUS_NETS ?= 0
bus-census:
	mkdir -p $(BUILD_DIR)/census
	rm -f $(BUILD_DIR)/census/bus_nets.txt $(BUILD_DIR)/census/bus_tables.txt
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/bus_census.tcl RUN_LOG_NAME_STEM=bus_census \
		LOG_DIR=$(BUILD_DIR)/census CORNERS=WC RESULTS_DIR=$(BUS_CENSUS_RESULTS) \
		STAGE_ODB=$(BUS_CENSUS_ODB) STAGE_SDC=$(BUS_CENSUS_SDC) BUS_CENSUS_SPEF=$(BUS_CENSUS_SPEF) \
		BUS_CENSUS_EXTRACTED=$(BUILD_DIR)/census/bus_census.spef BUS_CENSUS_NETS=$(BUS_CENSUS_NETS) \
		BUS_CENSUS_FILE=$(BUILD_DIR)/census/bus_nets.txt > /dev/null \
		|| { tail -20 $(BUILD_DIR)/census/bus_census.log; echo "bus census: no trees of $(BUS_CENSUS_ODB)"; exit 1; }
	python3 scripts/bus_census.py $(BUILD_DIR)/census/bus_nets.txt > $(BUILD_DIR)/census/bus_tables.txt
	cat $(BUILD_DIR)/census/bus_tables.txt

# functional ECO 1 (release 1.4): the frozen sources copied to the build folder with the patches of eco/
# applied, then synthesized with the project's script
ECO_DIR = $(BUILD_DIR)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py tests/cases/*.* tests/cases/*/*))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

$(ECO_DIR)/src.sha: FORCE
	@mkdir -p $(dir $@)
	@python3 scripts/content_stamp.py $@ $(ECO_PATCHES) $(ECO_COPIED)

$(ECO_SRC)/applied: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	cp $< $@

eco-src: $(ECO_SRC)/applied

$(ECO_DIR)/synth/inputs.sha: $(ECO_SRC)/applied FORCE
	@mkdir -p $(dir $@)
	@python3 scripts/content_stamp.py $@ $(ECO_RTL_FILES) tools/synth.tcl constraints/ncd.sdc

$(ECO_DIR)/synth/synth.v: $(ECO_DIR)/synth/inputs.sha
	$(ECO_SYNTH_RUN) > $(ECO_DIR)/synth/synth.log 2>&1 || (tail -40 $(ECO_DIR)/synth/synth.log; exit 1)

eco-synth: $(ECO_DIR)/synth/synth.v

# the ECO's layout: the changed registers' cones of the patched netlist copied into the base's final database
ECO_RESULTS = $(BUILD_DIR)/flow/results/asap7/ncd/eco1
ECO_LIBERTY = $(foreach flavour,LVT SLVT RVT,$(foreach group,AO_$(flavour)_SS_nldm_211120 OA_$(flavour)_SS_nldm_211120 \
	SIMPLE_$(flavour)_SS_nldm_211120 INVBUF_$(flavour)_SS_nldm_220122,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group).lib.gz))

$(ECO_RESULTS)/inputs.sha: FORCE
	@mkdir -p $(dir $@)
	@python3 scripts/content_stamp.py $@ $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.sdc \
		$(LAYOUT_RESULTS)/6_final.v $(LAYOUT_RESULTS)/scan_chains.json $(ECO_DIR)/synth/synth.v \
		eco/cones.py eco/chains.py eco/eco1.tcl flow/routing_layers.tcl

$(ECO_RESULTS)/5_5_eco1.odb: $(ECO_RESULTS)/inputs.sha
	cp $(LAYOUT_RESULTS)/6_final.odb $(ECO_RESULTS)/start.odb
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/start.sdc
	python3 eco/cones.py $(LAYOUT_RESULTS)/6_final.v $(ECO_DIR)/synth/synth.v $(ECO_RESULTS)/patch.tcl \
		--liberty $(ECO_LIBERTY) --hold scan_en=0 test_mode=0 > $(ECO_RESULTS)/patch.txt
	cat $(ECO_RESULTS)/patch.txt
	python3 eco/chains.py --tcl $(LAYOUT_RESULTS)/scan_chains.json $(ECO_RESULTS)/chains.tcl
	$(ECO_LAYOUT_RUN) > /dev/null || { tail -30 $(BUILD_DIR)/flow/logs/asap7/ncd/eco1/5_5_eco1.log; exit 1; }
	python3 eco/chains.py $(LAYOUT_RESULTS)/scan_chains.json $(ECO_RESULTS)/eco1_scan.txt $(ECO_RESULTS)/scan_chains.json

# the last fixes on the ECO's routed database: clock-path transitions, buffers on slow nets, faster cells on
# late paths, one trunk
$(ECO_RESULTS)/fix.sha: $(ECO_RESULTS)/5_5_eco1.odb FORCE
	@python3 scripts/content_stamp.py $@ $(ECO_RESULTS)/5_5_eco1.odb $(ECO_RESULTS)/5_5_eco1.sdc \
		$(ECO_RESULTS)/eco1_start_cells.txt eco/eco1_fix.tcl flow/clock_mend.tcl flow/routing_layers.tcl

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/fix.sha
	$(ECO_FIX_RUN) > /dev/null || { tail -30 $(BUILD_DIR)/flow/logs/asap7/ncd/eco1/5_6_eco1_fix.log; exit 1; }

eco1-route: final eco-synth
	$(MAKE) $(ECO_RESULTS)/5_route.odb

# fill, final report and GDS of the ECO's layout, and its start as DEF for the frozen check, written again
# whenever the start's content changes
eco1: eco1-route $(LAYOUT_GDS_TECH)
	$(ECO_LAYOUT_MAKE) KLAYOUT_TECH_FILE=$(LAYOUT_GDS_TECH) do-finish
	$(ECO_LAYOUT_MAKE) KLAYOUT_TECH_FILE=$(LAYOUT_GDS_TECH) do-gds
	cd $(ECO_RESULTS) && { test -f start.def && sha1sum --status -c start.def.sha; } 2>/dev/null || \
		{ ODB_FILE=start.odb DEF_FILE=start.def $(LAYOUT_SCRIPT) $(PROJECT_DIR)/flow/write_def.tcl > $(BUILD_DIR)/def_eco1_start.log 2>&1 \
		&& sha1sum start.odb > start.def.sha; }

# the ECO's final netlist against the patched RTL, and the project's own checks on the ECO's layout
eco1-equiv:
	mkdir -p $(ECO_DIR)/equiv
	$(MAKE) equiv RTL_FILES="$(ECO_RTL_FILES)" EQUIV_DIR=$(ECO_DIR)/equiv EQUIV_STAGES=$(ECO_DIR)/synth/stages \
		NETLIST=$(ECO_RESULTS)/6_final.v

own-checks-eco1:
	@status=0; \
	$(MAKE) reset-x RESET_X_RTL="$(ECO_RTL_FILES)" RESET_X_DIR=$(ECO_DIR)/reset_x || status=1; \
	python3 scripts/check_floorplan.py $(ECO_RESULTS)/6_final.def --config flow/config.mk --chains $(ECO_RESULTS)/scan_chains.json || status=1; \
	python3 scripts/clock_trunks.py $(ECO_RESULTS)/6_final.def $(ECO_DIR)/clock_trunks.txt || status=1; \
	python3 scripts/vt_share.py $(ECO_RESULTS)/6_final.v || status=1; \
	python3 scripts/scan_shift.py $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/scan_chains.json --work $(ECO_DIR)/scan_shift --threads 4 || status=1; \
	$(MAKE) ring-reset-gates RING_RESET_GATES_DIR=$(ECO_DIR)/ring_reset_gates RING_RESET_GATES_BENCH=$(ECO_SRC)/tb/ncd_tb.sv \
		RING_RESET_GATES_NETLISTS="synth=$(ECO_DIR)/synth/synth.v final=$(ECO_RESULTS)/6_final.v" || status=1; \
	$(MAKE) -k bench-lanes || status=1; \
	echo "own checks of the ECO: $$( [ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

# late clock arrival at every core_clk flop of a final layout, its spread and the tree to each end:
# make clock-arrivals ARRIVALS_VARIANT=base for the base
ARRIVALS_VARIANT ?= eco1
clock-arrivals:
	$(LAYOUT_MAKE) FLOW_VARIANT=$(ARRIVALS_VARIANT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/clock_arrivals.tcl \
		RUN_LOG_NAME_STEM=clock_arrivals ARRIVALS_FILE=$(BUILD_DIR)/clock_arrivals_$(ARRIVALS_VARIANT).txt > /dev/null
	cat $(BUILD_DIR)/clock_arrivals_$(ARRIVALS_VARIANT).txt
