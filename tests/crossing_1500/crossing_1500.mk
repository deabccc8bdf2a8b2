# ----------------------------------------------------------------------------
# crossing_1500.mk    Crossing and reset runs at 1.50 GHz
# ----------------------------------------------------------------------------

ifndef SIM_RUN
include tools/tools.mk
endif

PYTHON ?= python3
BUILD  ?= build

.PHONY: crossing-1500 crossing-1500-bad-input

# ============================================================================
# Cases at the 1.50 GHz core period
# ============================================================================

CROSSING_1500_DIR       ?= $(BUILD)/crossing_1500
CROSSING_1500_PERIOD_PS ?= 666
CROSSING_1500_RUNS      ?= reset_crossing ring_traffic

CROSSING_1500_PERIOD_NS := $(shell $(PYTHON) -c 'print($(CROSSING_1500_PERIOD_PS) / 1000)')
CROSSING_1500_KEY       := $(CROSSING_1500_DIR)/cases.key
CROSSING_1500_STAMP     := $(CROSSING_1500_DIR)/cases.stamp

# The key holds the period and the runs, and is rewritten only when they
# change, so that the cases follow them.
$(CROSSING_1500_KEY): FORCE
	@mkdir -p $(@D)
	@echo "$(CROSSING_1500_PERIOD_PS) $(CROSSING_1500_RUNS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The testbench opens tests/cases/NAME.txt from its working folder, so every
# run starts in the build folder, which holds the generated cases there.
$(CROSSING_1500_STAMP): tests/gen_cases.py $(wildcard model/*.py) $(CROSSING_1500_KEY)
	rm -rf $(CROSSING_1500_DIR)/tests/cases
	mkdir -p $(CROSSING_1500_DIR)/tests/cases
	$(PYTHON) tests/gen_cases.py --period-ps $(CROSSING_1500_PERIOD_PS) --only $(CROSSING_1500_RUNS) \
	    --out $(CROSSING_1500_DIR)/tests/cases
	touch $@

# ============================================================================
# Sources
# ============================================================================

# Design files with the held-word checker, testbench, macro models and the
# access time checker
CROSSING_1500_CHECKER ?= tests/crossing_1500/koel_rec_access_checker.sv

CROSSING_1500_FILES := $(shell $(PYTHON) -c 'import json; design = json.load(open("design.json")); print(" ".join(design["files"] + design["bench"]["files"]))') \
                       $(wildcard tests/models/*.sv) $(CROSSING_1500_CHECKER)

# Absolute paths, with rtl/ taken from the folder given
crossing_1500_sources = $(patsubst $(CURDIR)/rtl/%,$(1)/%,$(addprefix $(CURDIR)/,$(CROSSING_1500_FILES)))

# test, RTL folder, log
define crossing_1500_run
cd $(CROSSING_1500_DIR) && $(SIM_RUN) $(call crossing_1500_sources,$(2)) --top koel_rec_tb \
    +period_ns=$(CROSSING_1500_PERIOD_NS) +test=$(1) > $(abspath $(3)) 2>&1; \
    echo "exit status $$?" >> $(abspath $(3))
endef

# ============================================================================
# Runs on the design's RTL
# ============================================================================

CROSSING_1500_RTL ?= $(CURDIR)/rtl

CROSSING_1500_LOGS = $(foreach run,$(CROSSING_1500_RUNS),$(CROSSING_1500_DIR)/$(run).log)

.PHONY: $(CROSSING_1500_LOGS)

$(CROSSING_1500_LOGS): $(CROSSING_1500_DIR)/%.log: $(CROSSING_1500_STAMP)
	$(call crossing_1500_run,$*,$(CROSSING_1500_RTL),$@)

# An assertion error fails a run even where the testbench passes it. A run
# without the access time checker's summary, or with no access checked, fails
# too.
crossing-1500: $(CROSSING_1500_LOGS)
	@failed=0; \
	for run in $(CROSSING_1500_RUNS); do \
	    log=$(CROSSING_1500_DIR)/$$run.log; \
	    if grep -q '^BENCH PASS' $$log && grep -q '^exit status 0$$' $$log && ! grep -q -E '^(ERROR|%Error)' $$log && \
	       grep -q '^NOTE access time checked on [1-9]' $$log; then \
	        grep '^NOTE' $$log; \
	        echo "PASS $$run at $(CROSSING_1500_PERIOD_NS) ns"; \
	    else \
	        grep -m 5 -E '^(ERROR|%Error)' $$log; \
	        tail -3 $$log; \
	        echo "FAIL $$run at $(CROSSING_1500_PERIOD_NS) ns"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0

# ============================================================================
# Faulty copies of the RTL
# ============================================================================

# Each patch of tests/crossing_1500/ goes with the run that must catch it and
# the message that the run must fail on.
CROSSING_1500_BAD ?= request_sync_one_stage core_hold_reset acknowledge_sync_one_stage

CROSSING_1500_BAD_RUN_request_sync_one_stage     = ring_traffic
CROSSING_1500_BAD_MESSAGE_request_sync_one_stage = ^ERROR ring .* gave [0-9a-fx]+ with done, expected

CROSSING_1500_BAD_RUN_core_hold_reset            = reset_crossing
CROSSING_1500_BAD_MESSAGE_core_hold_reset        = ^ERROR ring .* gave 00000000 with done, expected [0-9a-f]+

# The testbench passes this copy, and the access time checker fails it.
CROSSING_1500_BAD_RUN_acknowledge_sync_one_stage     = ring_traffic
CROSSING_1500_BAD_MESSAGE_acknowledge_sync_one_stage = access_time: answer to [0-9a-f]+ left [0-9]+ ring cycles after its request, expected 10

# An empty CROSSING_1500_PATCHED runs the copies unchanged, where the target
# fails.
CROSSING_1500_PATCHED ?= yes

CROSSING_1500_BAD_LOGS = $(foreach name,$(CROSSING_1500_BAD),$(CROSSING_1500_DIR)/bad_$(name)/run.log)

.PHONY: $(CROSSING_1500_BAD_LOGS)

$(CROSSING_1500_BAD_LOGS): $(CROSSING_1500_DIR)/bad_%/run.log: tests/crossing_1500/%.patch $(CROSSING_1500_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	$(if $(CROSSING_1500_PATCHED),patch -d $(@D) -p1 < $<)
	$(call crossing_1500_run,$(CROSSING_1500_BAD_RUN_$*),$(abspath $(@D))/rtl,$@)

crossing-1500-bad-input: $(CROSSING_1500_BAD_LOGS)
	@test -n "$(strip $(CROSSING_1500_BAD))" || { echo "FAIL no faulty copy is listed"; exit 1; }
	@failed=0; \
	$(foreach name,$(CROSSING_1500_BAD), \
	log=$(CROSSING_1500_DIR)/bad_$(name)/run.log; \
	if grep -q -E '$(CROSSING_1500_BAD_MESSAGE_$(name))' $$log && \
	   ! { grep -q '^BENCH PASS' $$log && grep -q '^exit status 0$$' $$log; }; then \
	    grep -m 2 -E '$(CROSSING_1500_BAD_MESSAGE_$(name))' $$log; \
	    grep -E '^BENCH|^exit status' $$log; \
	    echo "PASS $(CROSSING_1500_BAD_RUN_$(name)) failed on $(name)"; \
	else \
	    tail -3 $$log; \
	    echo "FAIL $(CROSSING_1500_BAD_RUN_$(name)) did not fail as expected on $(name)"; \
	    failed=$$((failed + 1)); \
	fi;) \
	test $$failed -eq 0

FORCE:
