# ----------------------------------------------------------------------------
# spares.mk    Spare cell group checks and picture
# ----------------------------------------------------------------------------

.PHONY: check-spares check-spares-bad-input spares-picture

SPARES_DIR      = $(BUILD)/spares
SPARES_DEF      = $(FINAL_DIR)/$(DESIGN_NAME).def
SPARES_SETTINGS = flow/settings/spare.tcl
SPARES_INPUTS   = tests/spares/check_spares.py $(SPARES_SETTINGS)
SPARES_CHECK    = $(PYTHON) tests/spares/check_spares.py --lef $(GDS_LEFS) --settings

# ============================================================================
# Check
# ============================================================================

check-spares: $(SPARES_DEF) $(SPARES_INPUTS)
	$(SPARES_CHECK) $(SPARES_SETTINGS) $(SPARES_DEF)

# ============================================================================
# Bad inputs
# ============================================================================

# Damage and the item that must fail on it
SPARES_BAD_DIR  = $(SPARES_DIR)/bad_input
SPARES_BAD_RUNS = gate-input-open:inputs group-deleted:complete flop-d-functional:inputs \
                  gate-output-functional:outputs ring-flop-on-core:domain truncated:read share-limit:share wrong-unit:centre

# Each damaged DEF is deleted after its run, since every copy takes 120 MB.
check-spares-bad-input: $(SPARES_DEF) $(SPARES_INPUTS) tests/spares/damage_spares.py
	rm -rf $(SPARES_BAD_DIR)
	mkdir -p $(SPARES_BAD_DIR)
	@failed=0; \
	for run in $(SPARES_BAD_RUNS); do \
	    damage=$${run%%:*}; item=$${run##*:}; \
	    $(PYTHON) tests/spares/damage_spares.py $$damage $(SPARES_DEF) $(SPARES_SETTINGS) $(SPARES_BAD_DIR) || exit 1; \
	    $(SPARES_CHECK) $(SPARES_BAD_DIR)/$$damage.tcl $(SPARES_BAD_DIR)/$$damage.def > $(SPARES_BAD_DIR)/$$damage.log 2>&1; \
	    status=$$?; \
	    rm -f $(SPARES_BAD_DIR)/$$damage.def; \
	    grep -E '^(FAIL|spare check)' $(SPARES_BAD_DIR)/$$damage.log; \
	    if [ $$status = 1 ] && grep -q "^FAIL $$item:" $(SPARES_BAD_DIR)/$$damage.log; then \
	        echo "PASS $$damage: the check failed on $$item"; \
	    else \
	        echo "FAIL $$damage: the check did not fail on $$item (exit status $$status)"; failed=1; \
	    fi; \
	done; \
	exit $$failed
