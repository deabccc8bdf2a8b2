# ----------------------------------------------------------------------------
# floorplan.mk    Floorplan check on damaged copies of the placed database
# ----------------------------------------------------------------------------

.PHONY: check-floorplan-bad-input

FLOORPLAN_BAD_DIR = $(BUILD)/checks/floorplan_bad_input

# Damage and the item that must fail on it. Pins off their tracks are
# judged only where the outline places pins by their share of an edge.
# The outline report's damage
# changes no database: the check reads a copy of the report whose starting
# utilization is 60%, or a report that is missing.
FLOORPLAN_BAD_RUNS = pin-order:pin_order die-over-limit:outline_area \
                     $(if $(shell grep -E '^set +pin_placement +share' flow/settings/outline_$(OUTLINE).tcl),pin-off-track:pin_tracks)

check-floorplan-bad-input: $(FLOW_DIR)/7_placed.odb flow/check_floorplan.tcl tests/floorplan/damage_floorplan.tcl
	rm -rf $(FLOORPLAN_BAD_DIR)
	mkdir -p $(FLOORPLAN_BAD_DIR)
	@failed=0; \
	for run in $(FLOORPLAN_BAD_RUNS); do \
	    damage=$${run%%:*}; item=$${run##*:}; \
	    DAMAGE=$$damage CHECK_SOURCE=$(FLOW_DIR)/7_placed.odb CHECK_DB=$(FLOORPLAN_BAD_DIR)/$$damage.odb \
	        $(PNR_RUN) tests/floorplan/damage_floorplan.tcl > $(FLOORPLAN_BAD_DIR)/$$damage.damage.log 2>&1 \
	        || { tail -20 $(FLOORPLAN_BAD_DIR)/$$damage.damage.log; exit 1; }; \
	    CHECK_DB=$(FLOORPLAN_BAD_DIR)/$$damage.odb $(PNR_RUN) flow/check_floorplan.tcl > $(FLOORPLAN_BAD_DIR)/$$damage.log 2>&1; \
	    status=$$?; \
	    rm -f $(FLOORPLAN_BAD_DIR)/$$damage.odb; \
	    grep -E '^(FAIL|floorplan check)' $(FLOORPLAN_BAD_DIR)/$$damage.log; \
	    if [ $$status = 1 ] && grep -q "^FAIL  $$item " $(FLOORPLAN_BAD_DIR)/$$damage.log; then \
	        echo "PASS $$damage: the check failed on $$item"; \
	    else \
	        echo "FAIL $$damage: the check did not fail on $$item (exit status $$status)"; failed=1; \
	    fi; \
	done; \
	if [ -f $(FLOW_DIR)/reports/outline.rpt ] && ! grep -q '^rule .*starting utilization' $(FLOW_DIR)/reports/outline.rpt; then \
	    sed -E 's/^(starting utilization +).*/\10.6000/' $(FLOW_DIR)/reports/outline.rpt > $(FLOORPLAN_BAD_DIR)/outline_low.rpt; \
	    CHECK_OUTLINE_REPORT=$(FLOORPLAN_BAD_DIR)/outline_low.rpt $(PNR_RUN) flow/check_floorplan.tcl \
	        > $(FLOORPLAN_BAD_DIR)/outline-low.log 2>&1; status=$$?; \
	    grep -E '^(FAIL|floorplan check)' $(FLOORPLAN_BAD_DIR)/outline-low.log; \
	    if [ $$status = 1 ] && grep -q "^FAIL  utilization " $(FLOORPLAN_BAD_DIR)/outline-low.log; then \
	        echo "PASS outline-low: the check failed on utilization"; \
	    else echo "FAIL outline-low: the check did not fail on utilization (exit status $$status)"; failed=1; fi; \
	    CHECK_OUTLINE_REPORT=$(FLOORPLAN_BAD_DIR)/missing.rpt $(PNR_RUN) flow/check_floorplan.tcl \
	        > $(FLOORPLAN_BAD_DIR)/outline-missing.log 2>&1; status=$$?; \
	    grep -E '^(FAIL|floorplan check|Error)' $(FLOORPLAN_BAD_DIR)/outline-missing.log | head -3; \
	    if [ $$status != 0 ] && ! grep -q '^floorplan check: 0 failed' $(FLOORPLAN_BAD_DIR)/outline-missing.log; then \
	        echo "PASS outline-missing: the check stopped without a verdict (exit status $$status)"; \
	    else echo "FAIL outline-missing: the check ran without the outline report"; failed=1; fi; \
	fi; \
	exit $$failed
