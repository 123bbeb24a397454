# four-state reset check of the rtl: make reset-x, or RESET_X_RTL="files" for another copy of the rtl

RESET_X_DIR = $(BUILD_DIR)/reset_x
RESET_X_RTL ?= $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
RESET_X_MODELS = $(wildcard $(PROJECT_DIR)/tb/models/*.sv)
RESET_X_BENCH = $(PROJECT_DIR)/tb/reset_x_tb.sv
RESET_X_SEED ?= 1
RESET_X_WALL_S ?= 120

RESET_X_SIM = poppy sim -f files.f --top reset_x_tb --seed $(RESET_X_SEED) \
	--threads 2 --build-threads 2 --timescale 1ps/1ps

# a run passes only with exit 0 and the bench's pass line, so a crash, a time-out or a missing tool fails
.PHONY: reset-x
reset-x:
	@command -v poppy > /dev/null || { echo "reset-x: FAIL, poppy is not on PATH"; exit 1; }
	@test -n "$(strip $(RESET_X_RTL))" || { echo "reset-x: FAIL, no rtl files given"; exit 1; }
	mkdir -p $(RESET_X_DIR)
	rm -f $(RESET_X_DIR)/files.f $(RESET_X_DIR)/run.log
	printf '%s\n' $(abspath $(RESET_X_RTL)) $(RESET_X_MODELS) $(RESET_X_BENCH) > $(RESET_X_DIR)/files.f

	@echo "$(RESET_X_SIM) in $(RESET_X_DIR)"
	@cd $(RESET_X_DIR) && timeout $(RESET_X_WALL_S) $(RESET_X_SIM) > run.log 2>&1; status=$$?; \
	grep -E '^(ERROR|FATAL)|reset_x:' run.log; \
	if [ $$status -eq 0 ] && grep -q '^reset_x: PASS' run.log; then exit 0; fi; \
	case $$status in \
	0) echo "reset-x: FAIL, the run ended without a pass line ($(RESET_X_DIR)/run.log)" ;; \
	1) grep -q 'reset_x:' run.log && echo "reset-x: FAIL, the bench stopped ($(RESET_X_DIR)/run.log)" \
		|| { tail -5 run.log; echo "reset-x: FAIL, the bench did not build ($(RESET_X_DIR)/run.log)"; } ;; \
	124) echo "reset-x: FAIL, no result within $(RESET_X_WALL_S) s ($(RESET_X_DIR)/run.log)" ;; \
	*) tail -5 run.log; echo "reset-x: FAIL, poppy could not run, exit $$status ($(RESET_X_DIR)/run.log)" ;; \
	esac; \
	exit 1
