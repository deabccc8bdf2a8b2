# ----------------------------------------------------------------------------
# hold_checker.mk    Held-word assertions against a faulty crossing
# ----------------------------------------------------------------------------

ifndef SIM_RUN
include tools/tools.mk
endif

PYTHON ?= python3
BUILD  ?= build

.PHONY: hold-checker-bad-input

# ============================================================================
# Faulty copy of the RTL
# ============================================================================

HOLD_CHECKER_DIR       ?= $(BUILD)/hold_checker
HOLD_CHECKER_PATCH     ?= tests/hold_checker/reload_held_address.patch
HOLD_CHECKER_ASSERTION ?= hold_address_stable
HOLD_CHECKER_PLUSARGS  ?= +test=registers +period_ns=0.714

HOLD_CHECKER_RTL   := $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))')
HOLD_CHECKER_BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
HOLD_CHECKER_BENCH := $(filter-out tb/koel_rec_hold_checker.sv,$(HOLD_CHECKER_BENCH)) tb/koel_rec_hold_checker.sv

# ============================================================================
# One bench run, which must fail on the named assertion
# ============================================================================

# The bench reads its cases from the project's root, so the run starts there.
# An empty HOLD_CHECKER_PATCH runs the unchanged RTL, where the target fails.
hold-checker-bad-input: $(HOLD_CHECKER_PATCH) $(HOLD_CHECKER_RTL) $(HOLD_CHECKER_BENCH)
	rm -rf $(HOLD_CHECKER_DIR)
	mkdir -p $(HOLD_CHECKER_DIR)
	cp -r rtl $(HOLD_CHECKER_DIR)/
	$(if $(HOLD_CHECKER_PATCH),patch -d $(HOLD_CHECKER_DIR) -p1 < $(HOLD_CHECKER_PATCH))
	$(SIM_RUN) $(addprefix $(HOLD_CHECKER_DIR)/,$(HOLD_CHECKER_RTL)) $(wildcard tests/models/*.sv) $(HOLD_CHECKER_BENCH) \
	    --top koel_rec_tb $(HOLD_CHECKER_PLUSARGS) > $(HOLD_CHECKER_DIR)/run.log 2>&1; \
	    echo "exit status $$?" >> $(HOLD_CHECKER_DIR)/run.log
	@if grep -q -E '(ERROR|%Error).*\b$(HOLD_CHECKER_ASSERTION)\b' $(HOLD_CHECKER_DIR)/run.log; then \
	    grep -m 2 -E '(ERROR|%Error).*\b$(HOLD_CHECKER_ASSERTION)\b' $(HOLD_CHECKER_DIR)/run.log; \
	    tail -2 $(HOLD_CHECKER_DIR)/run.log; \
	    echo "PASS the run failed on $(HOLD_CHECKER_ASSERTION)"; \
	else \
	    tail -5 $(HOLD_CHECKER_DIR)/run.log; \
	    echo "FAIL $(HOLD_CHECKER_ASSERTION) did not fire, so the check caught nothing"; \
	    exit 1; \
	fi
