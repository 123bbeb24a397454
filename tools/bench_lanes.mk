# the testbench on builds of the patched copy with other LANES: make bench-lanes (make -j3 -k for three at a
# time), or bench-lanesN for one count. Each build is the ECO's copy with the default of the top parameter
# LANES set to N, and runs the case lanesN, which the model generated at N lanes. The hard block stays at 64
# lanes, and lanes64 is a GRU of 128 units at the default.
#
# A run passes only with exit 0 and the bench's pass line, so a build failure, a crash or a time-out fails.

BENCH_LANES_COUNTS ?= 24 32 40 48 56 64
BENCH_LANES_DIR ?= $(BUILD_DIR)/bench_lanes
BENCH_LANES_SEED ?= 1
BENCH_LANES_WALL_S ?= 900

bench_lanes_sim = timeout $(BENCH_LANES_WALL_S) poppy sim -f files.f --top ncd_tb --seed $(BENCH_LANES_SEED) \
	--threads 1 --build-threads 1 --two-state=random:$(BENCH_LANES_SEED) --two-state-module ncd \
	+test=case +case=lanes$(1) +seed=$(BENCH_LANES_SEED) +period_ns=0.689

.PHONY: bench-lanes $(addprefix bench-lanes,$(BENCH_LANES_COUNTS))
bench-lanes: $(addprefix bench-lanes,$(BENCH_LANES_COUNTS))

$(addprefix bench-lanes,$(BENCH_LANES_COUNTS)): bench-lanes%: eco-src
	@command -v poppy > /dev/null || { echo "bench-lanes$*: FAIL, poppy is not on PATH"; exit 1; }
	rm -rf $(BENCH_LANES_DIR)/$*
	mkdir -p $(BENCH_LANES_DIR)/$*
	cp -r $(ECO_SRC) $(BENCH_LANES_DIR)/$*/src
	sed -i 's/^\(\s*parameter int LANES = \)64,$$/\1$*,/' $(BENCH_LANES_DIR)/$*/src/rtl/ncd.sv
	@grep -q '^\s*parameter int LANES = $*,$$' $(BENCH_LANES_DIR)/$*/src/rtl/ncd.sv \
		|| { echo "bench-lanes$*: FAIL, no default of LANES to set in rtl/ncd.sv"; exit 1; }
	@test -s $(BENCH_LANES_DIR)/$*/src/tests/cases/lanes$*.cmd \
		|| { echo "bench-lanes$*: FAIL, no case lanes$* in the patched copy"; exit 1; }
	printf '%s\n' $(addprefix $(BENCH_LANES_DIR)/$*/src/,$(RTL_FILES)) $(wildcard $(ECO_SRC)/tb/models/*.sv) \
		$(BENCH_LANES_DIR)/$*/src/tb/ncd_tb.sv > $(BENCH_LANES_DIR)/$*/files.f
	@cd $(BENCH_LANES_DIR)/$* && $(call bench_lanes_sim,$*) > run.log 2>&1; \
	code=$$?; grep -E '^(ERROR|BENCH)' run.log | head -5; \
	if [ $$code -eq 0 ] && grep -q '^BENCH PASS' run.log; then \
		echo "bench-lanes$*: PASS"; \
	else \
		[ $$code -eq 124 ] && echo "bench-lanes$*: no result within $(BENCH_LANES_WALL_S) s"; \
		echo "bench-lanes$*: FAIL, exit $$code ($(BENCH_LANES_DIR)/$*/run.log)"; exit 1; \
	fi
