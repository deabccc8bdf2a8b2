# ----------------------------------------------------------------------------
# Makefile    Build, test and hand-off targets of koel_rec
# ----------------------------------------------------------------------------

include tools/tools.mk

PYTHON ?= python3
BUILD  ?= build

.PHONY: unit

# Unit simulations
UNITS = $(patsubst tests/unit/%.f,%,$(wildcard tests/unit/*.f))

unit: $(addprefix unit-,$(UNITS))

unit-%:
	mkdir -p $(BUILD)/unit/$*
	$(PYTHON) tests/unit/$*_gen.py $(BUILD)/unit/$*
	cd $(BUILD)/unit/$* && $(SIM_RUN) -F $(CURDIR)/tests/unit/$*.f --top $*_tb +cases=$(abspath $(BUILD)/unit/$*)
