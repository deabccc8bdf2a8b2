# ----------------------------------------------------------------------------
# clipped.mk    CLIPPED flag and ID runs on RTL and netlists
# ----------------------------------------------------------------------------

ifndef SIM_RUN
include tools/tools.mk
endif
ifndef SIM_NETLIST_RUN
include tools/equiv.mk
endif

PYTHON    ?= python3
BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

.PHONY: clipped-rtl clipped-netlist clipped-bad-input

# ============================================================================
# Sources
# ============================================================================

CLIPPED_DIR   ?= $(BUILD)/clipped
CLIPPED_RUNS  ?= id traffic gap lanes clear_edge read_edge resets
CLIPPED_BENCH  = $(CURDIR)/tests/clipped/clipped_tb.sv

CLIPPED_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))')

CLIPPED_RTL        = $(addprefix $(CURDIR)/,$(CLIPPED_FILES))
CLIPPED_BAD_DIR    = $(CLIPPED_DIR)/without_clipped
CLIPPED_BAD_PATCH  = tests/clipped/without_clipped.patch
CLIPPED_BAD_RTL    = $(addprefix $(abspath $(CLIPPED_BAD_DIR))/src/,$(CLIPPED_FILES))
CLIPPED_RTL_MODELS = $(addprefix $(CURDIR)/,$(wildcard tests/models/*.sv))

# Netlists carry the kit's clock gates, so only the macro models are added.
# The kit has models of its RVT cells only, and the simulated copy names
# the RVT twins of LVT and SLVT cells.
CLIPPED_NETLIST    ?= $(FLOW_DIR)/final/koel_rec.v
CLIPPED_CELLS       = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CLIPPED_CELL_MODELS = $(wildcard $(CLIPPED_CELLS)/asap7sc7p5t_*.v) $(CLIPPED_CELLS)/empty.v \
                      $(CURDIR)/tests/models/fakeram7_256x32.sv $(CURDIR)/tests/models/fakeregfile_128x64.sv

# ============================================================================
# Runs and verdicts
# ============================================================================

# folder, simulator command, sources
define clipped_runs
@test -n "$(strip $(CLIPPED_RUNS))" || { echo "FAIL no run is listed"; exit 1; }
rm -rf $(1)
mkdir -p $(1)
@for file in $(filter /%,$(3)); do \
    test -f $$file || { echo "FAIL $$file is missing"; exit 1; }; \
done
cd $(1) && for run in $(CLIPPED_RUNS); do \
    $(2) $(3) $(CLIPPED_BENCH) --top clipped_tb +test=$$run > $$run.log 2>&1; \
    echo "exit status $$?" >> $$run.log; \
    grep -h -E '^(BENCH|exit status)' $$run.log | tr '\n' ' ' | sed "s/^/$$run: /"; echo; \
done
endef

# A run passes with BENCH PASS, exit status 0 and no error line.
define clipped_verdict
@failed=0; \
for run in $(CLIPPED_RUNS); do \
    log=$(1)/$$run.log; \
    if grep -q '^BENCH PASS' $$log && grep -q '^exit status 0$$' $$log && ! grep -q -E '^(ERROR|%Error)' $$log; then \
        echo "PASS $$run $(2): $$(grep '^BENCH PASS' $$log)"; \
    else \
        grep -m 3 -E '^(ERROR|%Error)' $$log; \
        echo "FAIL $$run $(2): $$(grep -m 1 '^BENCH FAIL' $$log || tail -1 $$log)"; \
        failed=$$((failed + 1)); \
    fi; \
done; \
echo "$$(( $(words $(CLIPPED_RUNS)) - failed )) passed, $$failed failed"; \
test $$failed -eq 0
endef

# ============================================================================
# RTL and netlist
# ============================================================================

clipped-rtl: $(CLIPPED_BENCH)
	$(call clipped_runs,$(CLIPPED_DIR)/rtl,$(SIM_RUN),$(CLIPPED_RTL) $(CLIPPED_RTL_MODELS))
	$(call clipped_verdict,$(CLIPPED_DIR)/rtl,on the RTL)

clipped-netlist: $(FLOW_DIR)/final/koel_rec.def $(CLIPPED_BENCH)
	rm -rf $(CLIPPED_DIR)/netlist_source
	mkdir -p $(CLIPPED_DIR)/netlist_source
	sed -E 's/_ASAP7_75t_S?L /_ASAP7_75t_R /' $(CLIPPED_NETLIST) > $(CLIPPED_DIR)/netlist_source/koel_rec.v
	$(call clipped_runs,$(CLIPPED_DIR)/netlist,$(SIM_NETLIST_RUN),$(abspath $(CLIPPED_DIR))/netlist_source/koel_rec.v $(CLIPPED_CELL_MODELS))
	$(call clipped_verdict,$(CLIPPED_DIR)/netlist,on $(CLIPPED_NETLIST))

# ============================================================================
# RTL without CLIPPED
# ============================================================================

# The copy takes the patch that removes CLIPPED and the ID revision from
# the register block, and every run must end with misses there. A run that
# passes, or that stops without counting misses (a build error, a crash or
# the watchdog), is no catch.
clipped-bad-input: $(CLIPPED_BENCH) $(CLIPPED_BAD_PATCH)
	rm -rf $(CLIPPED_BAD_DIR)
	mkdir -p $(CLIPPED_BAD_DIR)/src
	cp -r rtl $(CLIPPED_BAD_DIR)/src/
	patch -d $(CLIPPED_BAD_DIR)/src -p1 --quiet < $(CLIPPED_BAD_PATCH)
	@if diff -rq rtl $(CLIPPED_BAD_DIR)/src/rtl > /dev/null; then echo "FAIL the patch changed nothing"; exit 1; fi
	$(call clipped_runs,$(CLIPPED_BAD_DIR)/runs,$(SIM_RUN),$(CLIPPED_BAD_RTL) $(CLIPPED_RTL_MODELS))
	@caught=0; missed=0; \
	for run in $(CLIPPED_RUNS); do \
	    log=$(CLIPPED_BAD_DIR)/runs/$$run.log; \
	    if grep -q '^BENCH FAIL: [1-9][0-9]* misses' $$log && ! grep -q '^exit status 0$$' $$log; then \
	        caught=$$((caught + 1)); \
	        echo "PASS $$run failed without CLIPPED: $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	        grep -m 1 '^ERROR' $$log | sed 's/^/    /'; \
	    else \
	        missed=$$((missed + 1)); \
	        echo "FAIL $$run did not fail as expected without CLIPPED: $$(tail -1 $$log)"; \
	    fi; \
	done; \
	echo "$$caught passed, $$missed failed"; \
	test $$missed -eq 0
