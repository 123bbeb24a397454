# stand-in for sign-off's gate-level runs of the bench test ring_reset (signoff/pending gives the reason):
# the same locked bench and test on the synthesized and on the final netlist, in poppy, from random start
# states of the netlist, with the kit's cell models. make ring-reset-gates, or RING_RESET_GATES_NETLISTS=
# "name=file ..." for other netlists.
#
# The kit ships its cell models under the RVT names only, so run-time copies under the LVT and SLVT names
# are made in the build folder. A run passes only with exit 0 and the bench's pass line, so a crash, a
# time-out, a missing tool or a failed build fails.

RING_RESET_GATES_DIR ?= $(BUILD_DIR)/ring_reset_gates
RING_RESET_GATES_BENCH ?= $(PROJECT_DIR)/tb/ncd_tb.sv
RING_RESET_GATES_NETLISTS ?= synth=$(BUILD_DIR)/synth/synth.v final=$(LAYOUT_RESULTS)/6_final.v
RING_RESET_GATES_STARTS ?= 1 2
RING_RESET_GATES_TEST = +test=ring_reset +seed=6 +period_ns=0.689
RING_RESET_GATES_WALL_S ?= 5400
RING_RESET_GATES_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RING_RESET_GATES_MACROS = $(wildcard $(PROJECT_DIR)/tb/models/fake*.sv)

ring_reset_gates_sim = timeout $(RING_RESET_GATES_WALL_S) poppy sim -f $(1)/files.f --top ncd_tb --seed $(2) \
	--threads 2 --build-threads 2 -nospecify --two-state=random:$(2) --two-state-module ncd $(RING_RESET_GATES_TEST)

.PHONY: ring-reset-gates ring-reset-gates-models
ring-reset-gates-models:
	@command -v poppy > /dev/null || { echo "ring-reset-gates: FAIL, poppy is not on PATH"; exit 1; }
	@test -d $(RING_RESET_GATES_KIT) || { echo "ring-reset-gates: FAIL, no cell models in $(RING_RESET_GATES_KIT)"; exit 1; }
	rm -rf $(RING_RESET_GATES_DIR)/kit
	mkdir -p $(RING_RESET_GATES_DIR)/kit
	for model in $(RING_RESET_GATES_KIT)/asap7sc7p5t_*.v $(RING_RESET_GATES_KIT)/empty.v; do \
		for flavour in L SL; do \
			sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $$model > $(RING_RESET_GATES_DIR)/kit/$$(basename $$model .v)_$$flavour.v || exit 1; \
		done; \
	done

# each netlist and start runs in a folder of its own, all side by side; the bench reads its cases from the
# project's root
ring-reset-gates: ring-reset-gates-models
	@status=0; runs=""; \
	for entry in $(RING_RESET_GATES_NETLISTS); do \
		name=$${entry%%=*}; netlist=$${entry#*=}; \
		if [ ! -s $$netlist ]; then echo "ring-reset-gates: FAIL, $$name: no netlist $$netlist"; status=1; continue; fi; \
		for start in $(RING_RESET_GATES_STARTS); do \
			dir=$(RING_RESET_GATES_DIR)/$$name-$$start; \
			rm -rf $$dir; mkdir -p $$dir; \
			{ echo $$netlist; ls $(RING_RESET_GATES_DIR)/kit/*.v; printf '%s\n' $(RING_RESET_GATES_MACROS) $(RING_RESET_GATES_BENCH); } > $$dir/files.f; \
			(cd $(PROJECT_DIR) && $(call ring_reset_gates_sim,$$dir,$$start) > $$dir/run.log 2>&1; echo $$? > $$dir/exit) & \
			runs="$$runs $$name-$$start"; \
		done; \
	done; \
	wait; \
	for run in $$runs; do \
		dir=$(RING_RESET_GATES_DIR)/$$run; code=$$(cat $$dir/exit 2>/dev/null || echo none); \
		if [ "$$code" = 0 ] && grep -q '^BENCH PASS' $$dir/run.log; then \
			echo "ring-reset-gates: $$run: PASS"; \
		else \
			grep -E '^(ERROR|BENCH)' $$dir/run.log | head -5; \
			case $$code in \
			0|1) echo "ring-reset-gates: FAIL, $$run: no pass line, exit $$code ($$dir/run.log)" ;; \
			124) echo "ring-reset-gates: FAIL, $$run: no result within $(RING_RESET_GATES_WALL_S) s ($$dir/run.log)" ;; \
			*) tail -5 $$dir/run.log; echo "ring-reset-gates: FAIL, $$run: poppy exit $$code ($$dir/run.log)" ;; \
			esac; \
			status=1; \
		fi; \
	done; \
	exit $$status
