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

$(PATH_REPORT_DIR)/paths.rst: $(PATH_REPORT_DIR)/timing.done flow/hold_buffers.py flow/settings/eco.tcl flow/settings/cts.tcl flow/settings/outline_$(OUTLINE).tcl
	$(PYTHON) flow/hold_buffers.py $(PATH_REPORT_DIR) > $@.new
	mv $@.new $@

path-report: $(PATH_REPORT_DIR)/paths.rst

# ============================================================================
# Hold margins
# ============================================================================

# Hold slack by endpoint under the estimates of the tree and global route
# stages, on their own databases and on the final one, and under the final
# extraction. The margins of those stages follow from the differences.
HOLD_MARGIN_DIR     ?= $(BUILD)/hold_margins
HOLD_MARGIN_SOURCES  = cts global_route final_placement final_global_route final
HOLD_MARGIN_TABLES   = $(foreach source,$(HOLD_MARGIN_SOURCES),$(HOLD_MARGIN_DIR)/hold_$(source).tsv)

.PHONY: hold-margins

$(HOLD_MARGIN_DIR)/hold_%.tsv: $(PATH_INPUTS) $(FLOW_DIR)/8_cts.odb $(FLOW_DIR)/9_global_route.odb flow/hold_margin.tcl $(CONSTRAINTS) $(SETTINGS)
	@mkdir -p $(HOLD_MARGIN_DIR)
	HOLD_SOURCE=$* HOLD_MARGIN_DIR=$(HOLD_MARGIN_DIR) $(PNR_RUN) flow/hold_margin.tcl > $(HOLD_MARGIN_DIR)/hold_$*.log 2>&1 \
	    || (tail -20 $(HOLD_MARGIN_DIR)/hold_$*.log; exit 1)

$(HOLD_MARGIN_DIR)/hold_margins.rst: $(HOLD_MARGIN_TABLES) flow/hold_margin.py flow/settings/eco.tcl
	$(PYTHON) flow/hold_margin.py $(HOLD_MARGIN_DIR) > $@.new
	mv $@.new $@

hold-margins: $(HOLD_MARGIN_DIR)/hold_margins.rst
	cat $<
