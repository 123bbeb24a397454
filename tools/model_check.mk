# Liberty models of HANDOFF_DIR against flat timing of the same views, port by port: make model-check
# the views are read as they are and never remade here, so a folder of altered views can be checked too

MODEL_CHECK_DIR ?= $(HANDOFF_DIR)/model_check
MODEL_CHECK_CORNERS = $(HANDOFF_MODEL_CORNERS)
MODEL_CHECK_THREADS ?= 4
MODEL_CHECK_STA = sta -no_init -no_splash -threads $(MODEL_CHECK_THREADS) -exit
MODEL_CHECK_SDC = $(MODEL_CHECK_DIR)/inputs/ncd_ports.sdc
MODEL_CHECK_WRAPPER = $(MODEL_CHECK_DIR)/inputs/ncd_top.v
MODEL_CHECK_RESETS = core_rst_n core_clk ring_rst_n ring_clk pcm_rst_n pcm_clk

# the model may be optimistic by at most 2 ps on any port, a quarter of the 8 ps hold uncertainty of the
# constraints, so that the chip's own uncertainty still covers it
MODEL_CHECK_OPTIMISM = 2.0
# pessimism costs the chip margin but never hides a failure, so it may reach 10 ps (1.5% of the core_clk period).
# The arcs carry no derates, and the chip's cell derate then also acts on their wire, which the flat timing
# derates by 1.05 late and 0.95 early.
# The reset pins are compared under the constraints' 2 ns bound with both limits, and again against their
# clocks with the bound lifted. There the raised reset checks read pessimistic by about the clock insertion
# delay, which the bound ignores, so only optimism is limited
MODEL_CHECK_PESSIMISM = 10.0

.PHONY: model-check
model-check: $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_DIR)/flat_$(corner).tsv $(MODEL_CHECK_DIR)/model_$(corner).tsv)
	python3 $(PROJECT_DIR)/scripts/model_check.py compare $(MODEL_CHECK_DIR) --corners $(MODEL_CHECK_CORNERS) \
		--layout $(HANDOFF_DIR) --untimed $(foreach port,$(HANDOFF_UNTIMED),'$(port)') \
		--resets $(filter %_rst_n,$(MODEL_CHECK_RESETS)) \
		--optimism $(MODEL_CHECK_OPTIMISM) --pessimism $(MODEL_CHECK_PESSIMISM) -o $(MODEL_CHECK_DIR)/model_check.txt

# the block's constraints without the memory-load multicycle paths, which name cells inside the block
$(MODEL_CHECK_SDC): $(PROJECT_DIR)/constraints/ncd.sdc FORCE
	@mkdir -p $(dir $@)
	rm -f $@
	sed -e '/^[[:space:]]*set_multicycle_path/d' $< > $@.part
	@test $$(( $$(wc -l < $<) - $$(wc -l < $@.part) )) -eq 2 \
		|| { echo "model-check: FAIL, $< no longer has exactly two memory-load multicycle paths"; exit 1; }
	mv $@.part $@

$(MODEL_CHECK_WRAPPER): FORCE
	@mkdir -p $(dir $@)
	@test -s $(HANDOFF_DIR)/ncd_logic.v || { echo "model-check: FAIL, $(HANDOFF_DIR)/ncd_logic.v is missing (make handoff)"; exit 1; }
	python3 $(PROJECT_DIR)/scripts/model_check.py wrapper $(HANDOFF_DIR)/ncd_logic.v -o $@

# one timer session for each view and corner, so that no corner's libraries reach another
$(MODEL_CHECK_DIR)/flat_%.tsv: $(MODEL_CHECK_SDC) FORCE
	@rm -f $@
	@for view in ncd_logic.v ncd_$*.spef; do test -s $(HANDOFF_DIR)/$$view \
		|| { echo "model-check: FAIL, $(HANDOFF_DIR)/$$view is missing (make handoff)"; exit 1; }; done
	MODEL_CHECK_VIEW=flat MODEL_CHECK_CORNER=$* MODEL_CHECK_OUT=$@ MODEL_CHECK_SDC=$(MODEL_CHECK_SDC) \
	MODEL_CHECK_LIBS="$(call summary_libraries,$*)" MODEL_CHECK_RESETS="$(MODEL_CHECK_RESETS)" \
	MODEL_CHECK_NETLIST=$(HANDOFF_DIR)/ncd_logic.v MODEL_CHECK_TOP=ncd MODEL_CHECK_SPEF=$(HANDOFF_DIR)/ncd_$*.spef \
	$(MODEL_CHECK_STA) $(PROJECT_DIR)/flow/model_check.tcl > $(MODEL_CHECK_DIR)/flat_$*.log 2>&1 \
		|| { tail -5 $(MODEL_CHECK_DIR)/flat_$*.log; echo "model-check: FAIL, flat session at $* ($(MODEL_CHECK_DIR)/flat_$*.log)"; exit 1; }
	@test -s $@ || { echo "model-check: FAIL, flat session at $* wrote no rows"; exit 1; }

# the wrapper also reads the corner's cells, for the port driving cell of the constraints
$(MODEL_CHECK_DIR)/model_%.tsv: $(MODEL_CHECK_SDC) $(MODEL_CHECK_WRAPPER) FORCE
	@rm -f $@
	@test -s $(HANDOFF_DIR)/ncd_$*.lib || { echo "model-check: FAIL, $(HANDOFF_DIR)/ncd_$*.lib is missing (make handoff)"; exit 1; }
	MODEL_CHECK_VIEW=model MODEL_CHECK_CORNER=$* MODEL_CHECK_OUT=$@ MODEL_CHECK_SDC=$(MODEL_CHECK_SDC) \
	MODEL_CHECK_LIBS="$(HANDOFF_DIR)/ncd_$*.lib $(call summary_libraries,$*)" MODEL_CHECK_RESETS="$(MODEL_CHECK_RESETS)" \
	MODEL_CHECK_NETLIST=$(MODEL_CHECK_WRAPPER) MODEL_CHECK_TOP=ncd_top \
	$(MODEL_CHECK_STA) $(PROJECT_DIR)/flow/model_check.tcl > $(MODEL_CHECK_DIR)/model_$*.log 2>&1 \
		|| { tail -5 $(MODEL_CHECK_DIR)/model_$*.log; echo "model-check: FAIL, model session at $* ($(MODEL_CHECK_DIR)/model_$*.log)"; exit 1; }
	@test -s $@ || { echo "model-check: FAIL, model session at $* wrote no rows"; exit 1; }
