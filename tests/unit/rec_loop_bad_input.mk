# ----------------------------------------------------------------------------
# rec_loop_bad_input.mk    Tracking unit test on broken copies
# ----------------------------------------------------------------------------

ifndef SIM_RUN
include tools/tools.mk
endif

PYTHON ?= python3
BUILD  ?= build

.PHONY: unit-rec_loop-bad-input

LOOP_BAD_DIR     = $(BUILD)/unit/rec_loop_bad_input
LOOP_BAD_PATCHES = $(sort $(wildcard tests/unit/rec_loop_bad_input/*.patch))
LOOP_BAD_SOURCES = tests/unit/rec_loop.f tests/unit/rec_loop_gen.py tests/unit/rec_loop_tb.sv rtl/rec_loop.sv

# ============================================================================
# One copy of the tracking unit for each patch
# ============================================================================

# The unchanged copy runs first and must pass. A broken copy counts as
# caught only when the testbench reports mismatches, so a copy that does not
# compile or a vector file that does not load is no catch.
unit-rec_loop-bad-input: $(LOOP_BAD_SOURCES) $(LOOP_BAD_PATCHES)
	rm -rf $(LOOP_BAD_DIR)
	mkdir -p $(LOOP_BAD_DIR)
	$(PYTHON) tests/unit/rec_loop_gen.py $(LOOP_BAD_DIR)
	@test -n "$(LOOP_BAD_PATCHES)" || { echo "FAIL no patch under tests/unit/rec_loop_bad_input"; exit 1; }
	@root=$(abspath $(LOOP_BAD_DIR)); caught=0; missed=0; \
	for patch in unchanged $(LOOP_BAD_PATCHES); do \
	    name=$$(basename $$patch .patch); folder=$$root/$$name; \
	    mkdir -p $$folder/rtl; \
	    cp rtl/rec_loop.sv $$folder/rtl/; \
	    if [ $$name != unchanged ]; then \
	        { patch -d $$folder -p1 --quiet < $$patch && ! cmp -s rtl/rec_loop.sv $$folder/rtl/rec_loop.sv; } \
	            || { echo "FAIL $$name: the patch does not apply"; missed=$$((missed + 1)); continue; }; \
	    fi; \
	    sed -e 's#^#$(CURDIR)/tests/unit/#' \
	        -e 's#^$(CURDIR)/tests/unit/../../rtl/rec_loop.sv$$#'$$folder'/rtl/rec_loop.sv#' \
	        tests/unit/rec_loop.f > $$folder/rec_loop.f; \
	    grep -q "^$$folder/rtl/rec_loop.sv$$" $$folder/rec_loop.f \
	        || { echo "FAIL $$name: the file list names no copy"; missed=$$((missed + 1)); continue; }; \
	    (cd $$folder && $(SIM_RUN) -F $$folder/rec_loop.f --top rec_loop_tb +cases=$$root) > $$folder/run.log 2>&1; \
	    status=$$?; \
	    cases=$$(sed -n 's/^rec_loop: case \(.*\) failed with \([0-9]*\) mismatches/\1 \2/p' $$folder/run.log \
	        | awk '{printf "%s %s, ", $$1, $$2}'); \
	    if [ $$name = unchanged ]; then \
	        if [ $$status = 0 ] && grep -q '^BENCH PASS' $$folder/run.log; then \
	            echo "PASS unchanged: $$(grep '^BENCH PASS' $$folder/run.log)"; \
	        else \
	            tail -5 $$folder/run.log; \
	            echo "FAIL unchanged: the unit test fails on the unchanged RTL, so no catch counts"; \
	            exit 1; \
	        fi; \
	    elif [ $$status != 0 ] && grep -q 'BENCH FAIL: [0-9]* mismatches' $$folder/run.log; then \
	        caught=$$((caught + 1)); \
	        echo "PASS $$name: $$(grep -o 'BENCH FAIL: .*' $$folder/run.log); $${cases%, }"; \
	        grep -m 1 '^MISMATCH' $$folder/run.log | sed 's#^#    #'; \
	    else \
	        missed=$$((missed + 1)); \
	        echo "FAIL $$name: exit status $$status, $$(tail -1 $$folder/run.log)"; \
	    fi; \
	done; \
	echo "$$caught passed, $$missed failed"; \
	test $$missed -eq 0
