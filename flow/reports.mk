# ----------------------------------------------------------------------------
# reports.mk    Path and hold buffer reports of the routed block
# ----------------------------------------------------------------------------

# The reports read the final database and its parasitics alone, and never
# rebuild them.
PATH_REPORT_DIR ?= $(BUILD)/paths
PATH_INPUTS      = $(FLOW_DIR)/12_final.odb $(foreach corner,ss ff,$(FINAL_DIR)/$(DESIGN_NAME)_$(corner).spef)

.PHONY: path-report

$(PATH_REPORT_DIR)/timing.done: $(PATH_INPUTS) flow/report_paths.tcl $(CONSTRAINTS) $(SETTINGS) flow/settings/cts.tcl flow/settings/final.tcl
	@mkdir -p $(PATH_REPORT_DIR)
	PATH_REPORT_DIR=$(PATH_REPORT_DIR) $(PNR_RUN) flow/report_paths.tcl > $(PATH_REPORT_DIR)/report_paths.log 2>&1 \
	    || (tail -20 $(PATH_REPORT_DIR)/report_paths.log; exit 1)
	touch $@

$(PATH_REPORT_DIR)/paths.rst: $(PATH_REPORT_DIR)/timing.done flow/hold_buffers.py
	$(PYTHON) flow/hold_buffers.py $(PATH_REPORT_DIR) > $@.new
	mv $@.new $@

path-report: $(PATH_REPORT_DIR)/paths.rst
