# negative test of the staged-write assertion in the register file: make staging-break
# the control run keeps the staging rule and must pass; the broken run raises scan_en under a weight commit,
# and must stop on that assertion

STAGING_BREAK_DIR = $(BUILD_DIR)/staging_break
STAGING_BREAK_FILES = $(addprefix $(PROJECT_DIR)/,rtl/ncd_registers.sv rtl/ncd_clock_gate.sv \
	tb/models/ICGx1_ASAP7_75t_L.sv tests/staging_break_tb.sv)
STAGING_BREAK_SIM = timeout 120 poppy sim -f files.f --top staging_break_tb --seed 1 \
	--threads 1 --build-threads 2 --timescale 1ns/1ps

# the broken run passes only with exit 1, the assertion's message and the bench's last line, so a build
# failure or a crash is no pass
.PHONY: staging-break
staging-break:
	@command -v poppy > /dev/null || { echo "staging-break: FAIL, poppy is not on PATH"; exit 1; }
	mkdir -p $(STAGING_BREAK_DIR)
	rm -f $(STAGING_BREAK_DIR)/files.f $(STAGING_BREAK_DIR)/control.log $(STAGING_BREAK_DIR)/broken.log
	printf '%s\n' $(STAGING_BREAK_FILES) > $(STAGING_BREAK_DIR)/files.f

	@cd $(STAGING_BREAK_DIR) && $(STAGING_BREAK_SIM) +keep_staging > control.log 2>&1; status=$$?; \
	grep -E 'ProcAssertFail|staging_break:' control.log; \
	if [ $$status -ne 0 ] || grep -q 'ProcAssertFail' control.log || ! grep -q '^staging_break: end of run' control.log; then \
		echo "staging-break: FAIL, the control run did not pass, exit $$status ($(STAGING_BREAK_DIR)/control.log)"; exit 1; \
	fi

	@cd $(STAGING_BREAK_DIR) && $(STAGING_BREAK_SIM) > broken.log 2>&1; status=$$?; \
	grep -A1 -E 'ProcAssertFail' broken.log; grep 'staging_break:' broken.log; \
	if [ $$status -eq 1 ] && grep -q 'ncd_registers.sv:[0-9]*: \[ProcAssertFail\]' broken.log \
		&& grep -q '^staging_break: end of run' broken.log; then \
		echo "staging-break: PASS, the staged-write assertion stopped the broken run"; \
	else \
		echo "staging-break: FAIL, the broken run ended with exit $$status and without the assertion ($(STAGING_BREAK_DIR)/broken.log)"; exit 1; \
	fi
