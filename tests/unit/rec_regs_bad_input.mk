# ----------------------------------------------------------------------------
# rec_regs_bad_input.mk    Register block unit test on broken copies
# ----------------------------------------------------------------------------

ifndef SIM_RUN
include tools/tools.mk
endif

PYTHON ?= python3
BUILD  ?= build

.PHONY: unit-rec_regs-bad-input

REGS_BAD_DIR     = $(BUILD)/unit/rec_regs_bad_input
REGS_BAD_PATCHES = $(sort $(wildcard tests/unit/rec_regs_bad_input/*.patch))
REGS_BAD_SOURCES = tests/unit/rec_regs.f tests/unit/rec_regs_gen.py tests/unit/rec_regs_tb.sv rtl/rec_regs.sv

# ============================================================================
# One copy of the register block for each patch
# ============================================================================

# The unchanged copy runs first and must pass. A broken copy counts as
# caught only when the testbench reports misses, so a copy that does not
# compile or a case file that does not parse is no catch.
unit-rec_regs-bad-input: $(REGS_BAD_SOURCES) $(REGS_BAD_PATCHES)
	rm -rf $(REGS_BAD_DIR)
	mkdir -p $(REGS_BAD_DIR)
	$(PYTHON) tests/unit/rec_regs_gen.py $(REGS_BAD_DIR)
	@test -n "$(REGS_BAD_PATCHES)" || { echo "FAIL no patch under tests/unit/rec_regs_bad_input"; exit 1; }
	@root=$(abspath $(REGS_BAD_DIR)); caught=0; missed=0; \
	for patch in unchanged $(REGS_BAD_PATCHES); do \
	    name=$$(basename $$patch .patch); folder=$$root/$$name; \
	    mkdir -p $$folder/rtl; \
	    cp rtl/rec_regs.sv $$folder/rtl/; \
	    if [ $$name != unchanged ]; then \
	        { patch -d $$folder -p1 --quiet < $$patch && ! cmp -s rtl/rec_regs.sv $$folder/rtl/rec_regs.sv; } \
	            || { echo "FAIL $$name: the patch does not apply"; missed=$$((missed + 1)); continue; }; \
	    fi; \
	    sed -e 's#^#$(CURDIR)/tests/unit/#' \
	        -e 's#^$(CURDIR)/tests/unit/../../rtl/rec_regs.sv$$#'$$folder'/rtl/rec_regs.sv#' \
	        tests/unit/rec_regs.f > $$folder/rec_regs.f; \
	    grep -q "^$$folder/rtl/rec_regs.sv$$" $$folder/rec_regs.f \
	        || { echo "FAIL $$name: the file list names no copy"; missed=$$((missed + 1)); continue; }; \
	    (cd $$folder && $(SIM_RUN) -F $$folder/rec_regs.f --top rec_regs_tb +cases=$$root) > $$folder/run.log 2>&1; \
	    status=$$?; \
	    groups=$$(sed -n 's/^rec_regs: case .* (\(.*\)) failed .*/\1/p' $$folder/run.log | sort | uniq -c \
	        | awk '{printf "%s %s, ", $$2, $$1}'); \
	    if [ $$name = unchanged ]; then \
	        if [ $$status = 0 ] && grep -q '^BENCH PASS' $$folder/run.log; then \
	            echo "PASS unchanged: $$(grep '^BENCH PASS' $$folder/run.log)"; \
	        else \
	            tail -5 $$folder/run.log; \
	            echo "FAIL unchanged: the unit test fails on the unchanged RTL, so no catch counts"; \
	            exit 1; \
	        fi; \
	    elif [ $$status != 0 ] && grep -q 'BENCH FAIL: [0-9]* misses' $$folder/run.log; then \
	        caught=$$((caught + 1)); \
	        echo "PASS $$name: $$(grep -o 'BENCH FAIL: .*' $$folder/run.log); $${groups%, }"; \
	        grep -m 1 '^ERROR' $$folder/run.log | sed 's#^#    #'; \
	    else \
	        missed=$$((missed + 1)); \
	        echo "FAIL $$name: exit status $$status, $$(tail -1 $$folder/run.log)"; \
	    fi; \
	done; \
	echo "$$caught passed, $$missed failed"; \
	test $$missed -eq 0
