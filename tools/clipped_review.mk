# review tests of the clipped-sample counter of functional ECO 1 on the patched copy: make clipped-review, or
# CLIPPED_REVIEW_RTL=dir for another copy of the rtl
# the register file and the post unit run four-state; the top-level bench runs the design in two states from
# a random start, because four-state runs of that bench stop on unknown m_axis controls with the base rtl too

CLIPPED_REVIEW_DIR ?= $(BUILD_DIR)/clipped_review
CLIPPED_REVIEW_RTL ?= $(ECO_SRC)/rtl
CLIPPED_REVIEW_SEED ?= 1
CLIPPED_REVIEW_TOP_TESTS ?= basic core_reset pcm_reset
CLIPPED_REVIEW_WALL_S ?= 600
CLIPPED_REVIEW_MODELS = $(PROJECT_DIR)/tb/models

CLIPPED_REVIEW_REGISTERS_FILES = $(CLIPPED_REVIEW_RTL)/ncd_registers.sv $(CLIPPED_REVIEW_RTL)/ncd_clock_gate.sv \
	$(CLIPPED_REVIEW_MODELS)/ICGx1_ASAP7_75t_L.sv $(PROJECT_DIR)/tests/clipped_review_registers_tb.sv
CLIPPED_REVIEW_POST_FILES = $(addprefix $(CLIPPED_REVIEW_RTL)/,ncd_post.sv ncd_requant.sv ncd_pwl.sv ncd_registers.sv \
	ncd_clock_gate.sv) $(CLIPPED_REVIEW_MODELS)/ICGx1_ASAP7_75t_L.sv $(PROJECT_DIR)/tests/clipped_review_post_tb.sv
CLIPPED_REVIEW_TOP_FILES = $(addprefix $(CLIPPED_REVIEW_RTL)/,$(notdir $(RTL_FILES))) \
	$(wildcard $(CLIPPED_REVIEW_MODELS)/*.sv) $(ECO_SRC)/tb/ncd_tb.sv $(PROJECT_DIR)/tests/clipped_review_top_tb.sv

clipped_review_sim = timeout $(CLIPPED_REVIEW_WALL_S) poppy sim -f files.f --top $(1) --seed $(CLIPPED_REVIEW_SEED) \
	--threads 1 --build-threads 2 $(2)

# a run passes only with exit 0 and its bench's pass line, so a build failure, a crash or a time-out fails
.PHONY: clipped-review
clipped-review: eco-src
	@command -v poppy > /dev/null || { echo "clipped-review: FAIL, poppy is not on PATH"; exit 1; }
	rm -rf $(CLIPPED_REVIEW_DIR)
	mkdir -p $(CLIPPED_REVIEW_DIR)/registers $(CLIPPED_REVIEW_DIR)/post
	printf '%s\n' $(CLIPPED_REVIEW_REGISTERS_FILES) > $(CLIPPED_REVIEW_DIR)/registers/files.f
	printf '%s\n' $(CLIPPED_REVIEW_POST_FILES) > $(CLIPPED_REVIEW_DIR)/post/files.f
	for test in $(CLIPPED_REVIEW_TOP_TESTS); do \
		mkdir -p $(CLIPPED_REVIEW_DIR)/top_$$test && ln -sfn $(ECO_SRC)/tests $(CLIPPED_REVIEW_DIR)/top_$$test/tests && \
		printf '%s\n' $(CLIPPED_REVIEW_TOP_FILES) > $(CLIPPED_REVIEW_DIR)/top_$$test/files.f || exit 1; \
	done

	@status=0; \
	cd $(CLIPPED_REVIEW_DIR)/registers && $(call clipped_review_sim,clipped_review_registers_tb,) > run.log 2>&1; \
	code=$$?; grep -E 'clipped_review_registers:' run.log; \
	if [ $$code -ne 0 ] || ! grep -q '^clipped_review_registers: PASS' run.log; then \
		echo "clipped-review: FAIL, register file, exit $$code ($(CLIPPED_REVIEW_DIR)/registers/run.log)"; status=1; fi; \
	cd $(CLIPPED_REVIEW_DIR)/post && $(call clipped_review_sim,clipped_review_post_tb,) > run.log 2>&1; \
	code=$$?; grep -E 'clipped_review_post:' run.log; \
	if [ $$code -ne 0 ] || ! grep -q '^clipped_review_post: PASS' run.log; then \
		echo "clipped-review: FAIL, post unit, exit $$code ($(CLIPPED_REVIEW_DIR)/post/run.log)"; status=1; fi; \
	for test in $(CLIPPED_REVIEW_TOP_TESTS); do \
		cd $(CLIPPED_REVIEW_DIR)/top_$$test && $(call clipped_review_sim,clipped_review_top_tb,--two-state=random:$(CLIPPED_REVIEW_SEED) \
			--two-state-module ncd +test=$$test +seed=$(CLIPPED_REVIEW_SEED) +period_ns=0.689 +every_sample) > run.log 2>&1; \
		code=$$?; grep -E 'clipped_review_top:|BENCH' run.log; \
		if [ $$code -ne 0 ] || ! grep -q '^BENCH PASS' run.log || ! grep -q '^clipped_review_top: PASS' run.log; then \
			echo "clipped-review: FAIL, top level, test $$test, exit $$code ($(CLIPPED_REVIEW_DIR)/top_$$test/run.log)"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "clipped-review: PASS"; else echo "clipped-review: FAIL"; fi; \
	exit $$status
