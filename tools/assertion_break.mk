# negative tests of the unit assertions that wait for the first reset: make assertion-break, or
# ASSERTION_BREAK_RTL=dir for another copy of the rtl
# a control run keeps the unit's rules and must pass; a broken run breaks one rule after reset and must stop on
# the assertion that guards it, and on no other; an early run breaks the rules from a random start before the
# first reset, for each seed, and must pass

ASSERTION_BREAK_DIR = $(BUILD_DIR)/assertion_break
ASSERTION_BREAK_RTL ?= $(PROJECT_DIR)/rtl
ASSERTION_BREAK_SEEDS ?= 1 2 3 4 5 6 7 8
ASSERTION_BREAK_WALL_S ?= 120

# a build failure, a crash, a time-out or a run without the bench's last line fails, as does a unit
# assertion that no broken run has seen fire
.PHONY: assertion-break
assertion-break:
	@command -v poppy > /dev/null || { echo "assertion-break: FAIL, poppy is not on PATH"; exit 1; }
	mkdir -p $(ASSERTION_BREAK_DIR)
	ASSERTION_BREAK_SEEDS="$(ASSERTION_BREAK_SEEDS)" ASSERTION_BREAK_WALL_S=$(ASSERTION_BREAK_WALL_S) \
		bash $(PROJECT_DIR)/tools/assertion_break.sh $(ASSERTION_BREAK_DIR) $(abspath $(ASSERTION_BREAK_RTL)) $(PROJECT_DIR)
