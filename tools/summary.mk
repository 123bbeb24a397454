# derated timing summary of a final layout: make timing-summary, with SUMMARY_LAYOUT, SUMMARY_PARASITICS and SUMMARY_DIR
# to time another layout, with other parasitics or into another folder

SUMMARY_LAYOUT ?= $(LAYOUT_RESULTS)
SUMMARY_DIR ?= $(BUILD_DIR)/timing_summary
SUMMARY_THREADS ?= 2
SUMMARY_MODES = func shift
SUMMARY_CORNERS = SS TT FF

# libraries: the flow's lists of the platform's corners, with the macros' views
summary_libraries = $(shell $(LAYOUT_MAKE) -s --no-print-directory \
	print-$(patsubst SS,WC,$(patsubst FF,BC,$(patsubst TT,TC,$(1))))_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //')

# parasitics: a folder with one file per corner (SS.spef, TT.spef, FF.spef, as sign-off writes them),
# or else the flow's own extraction at every corner
SUMMARY_PARASITICS ?=
summary_spef = $(if $(SUMMARY_PARASITICS),$(SUMMARY_PARASITICS)/$(1).spef,$(SUMMARY_LAYOUT)/6_final.spef)

# a sign-off report of the same layout, whose slack figures the summary then sets beside its own
SUMMARY_SIGNOFF ?=

SUMMARY_SESSIONS = $(foreach mode,$(SUMMARY_MODES),$(foreach corner,$(SUMMARY_CORNERS),$(mode)_$(corner)))

.PHONY: timing-summary
timing-summary: $(foreach session,$(SUMMARY_SESSIONS),$(SUMMARY_DIR)/$(session).tsv)
	python3 $(PROJECT_DIR)/scripts/timing_summary.py $(SUMMARY_DIR) --modes $(SUMMARY_MODES) --corners $(SUMMARY_CORNERS) \
		$(if $(SUMMARY_SIGNOFF),--signoff $(SUMMARY_SIGNOFF)) -o $(SUMMARY_DIR)/summary.txt
	@echo "timing-summary: $(SUMMARY_DIR)/summary.txt"

# one layout-tool session for each mode and corner, so that no corner's libraries or parasitics reach another
$(SUMMARY_DIR)/%.tsv: FORCE
	@mkdir -p $(SUMMARY_DIR)
	@rm -f $@
	SUMMARY_MODE=$(word 1,$(subst _, ,$*)) SUMMARY_CORNER=$(word 2,$(subst _, ,$*)) \
	SUMMARY_ODB=$(SUMMARY_LAYOUT)/6_final.odb SUMMARY_SPEF=$(call summary_spef,$(word 2,$(subst _, ,$*))) \
	SUMMARY_SDC=$(PROJECT_DIR)/constraints/ncd.sdc SUMMARY_OUT=$@ \
	SUMMARY_LIBRARIES="$(call summary_libraries,$(word 2,$(subst _, ,$*)))" PROJECT_DIR=$(PROJECT_DIR) \
	laypnr -threads $(SUMMARY_THREADS) -exit $(PROJECT_DIR)/tools/timing_summary.tcl > $(SUMMARY_DIR)/$*.log 2>&1 \
		|| { tail -5 $(SUMMARY_DIR)/$*.log; echo "timing-summary: FAIL, session $* ($(SUMMARY_DIR)/$*.log)"; exit 1; }
	@test -s $@ || { echo "timing-summary: FAIL, session $* wrote no rows ($(SUMMARY_DIR)/$*.log)"; exit 1; }
