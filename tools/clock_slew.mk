# transitions of a final layout against the constraints' limits at every mode and corner: make clock-slew,
# with CLOCK_SLEW_LAYOUT and CLOCK_SLEW_DIR for another layout, and CLOCK_SLEW_PARASITICS for a folder with
# one file a corner (SS.spef, TT.spef, FF.spef, as sign-off writes them) in place of the flow's extraction

CLOCK_SLEW_LAYOUT ?= $(LAYOUT_RESULTS)
CLOCK_SLEW_DIR ?= $(BUILD_DIR)/clock_slew
CLOCK_SLEW_THREADS ?= 2
CLOCK_SLEW_PARASITICS ?=
clock_slew_spef = $(if $(CLOCK_SLEW_PARASITICS),$(CLOCK_SLEW_PARASITICS)/$(1).spef,$(CLOCK_SLEW_LAYOUT)/6_final.spef)
CLOCK_SLEW_SESSIONS = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))

.PHONY: clock-slew
clock-slew:
	@mkdir -p $(CLOCK_SLEW_DIR)
	@rm -f $(CLOCK_SLEW_SESSIONS:%=$(CLOCK_SLEW_DIR)/%.tsv)
	$(MAKE) -k -j3 $(CLOCK_SLEW_SESSIONS:%=$(CLOCK_SLEW_DIR)/%.tsv) || true
	python3 $(PROJECT_DIR)/scripts/clock_slew.py $(CLOCK_SLEW_DIR) --sessions $(CLOCK_SLEW_SESSIONS) \
		> $(CLOCK_SLEW_DIR)/clock_slew.txt; status=$$?; cat $(CLOCK_SLEW_DIR)/clock_slew.txt; exit $$status

# one layout-tool session for each mode and corner, as for the timing summary
$(CLOCK_SLEW_DIR)/%.tsv: FORCE
	CLOCK_SLEW_MODE=$(word 1,$(subst _, ,$*)) CLOCK_SLEW_CORNER=$(word 2,$(subst _, ,$*)) \
	CLOCK_SLEW_ODB=$(CLOCK_SLEW_LAYOUT)/6_final.odb CLOCK_SLEW_SPEF=$(call clock_slew_spef,$(word 2,$(subst _, ,$*))) \
	CLOCK_SLEW_SDC=$(PROJECT_DIR)/constraints/ncd.sdc CLOCK_SLEW_OUT=$@ \
	CLOCK_SLEW_LIBRARIES="$(call summary_libraries,$(word 2,$(subst _, ,$*)))" \
	laypnr -threads $(CLOCK_SLEW_THREADS) -exit $(PROJECT_DIR)/flow/clock_slew.tcl > $(CLOCK_SLEW_DIR)/$*.log 2>&1 \
		|| { tail -5 $(CLOCK_SLEW_DIR)/$*.log; echo "clock-slew: session $* failed ($(CLOCK_SLEW_DIR)/$*.log)"; exit 1; }
