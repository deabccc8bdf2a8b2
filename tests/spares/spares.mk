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

# ============================================================================
# ECO layout
# ============================================================================

# The ECO connects some spare cells and lists them in a table, one row each.
# Listed cells are judged against their rows, and the used flip-flops' clock
# nets against release 1.3's final DEF.
ECO2_SPARES_DIR   = $(BUILD)/spares_eco2
ECO2_SPARES_DEF   = $(BUILD)/eco2/flow/final/$(DESIGN_NAME).def
ECO2_SPARES_USED  = $(BUILD)/eco2/flow/reports/eco2_spares.tsv
ECO2_SPARES_CHECK = $(SPARES_CHECK) $(SPARES_SETTINGS) --base $(SPARES_DEF) --used

eco2-check-spares: $(ECO2_SPARES_DEF) $(SPARES_DEF) $(SPARES_INPUTS)
	$(ECO2_SPARES_CHECK) $(ECO2_SPARES_USED) $(ECO2_SPARES_DEF)

# Damage and the item that must fail on it
ECO2_SPARES_BAD_DIR  = $(ECO2_SPARES_DIR)/bad_input
ECO2_SPARES_BAD_RUNS = used-row-removed:listed used-wrong-master:used used-wrong-group:used used-table-cut:read \
                       used-input-tied:used used-output-open:used unlisted-output-used:listed \
                       used-flop-si-open:chain used-flop-clock-moved:clock

eco2-check-spares-bad-input: $(ECO2_SPARES_DEF) $(SPARES_DEF) $(SPARES_INPUTS) tests/spares/damage_spares.py
	rm -rf $(ECO2_SPARES_BAD_DIR)
	mkdir -p $(ECO2_SPARES_BAD_DIR)
	@failed=0; \
	for run in $(ECO2_SPARES_BAD_RUNS); do \
	    damage=$${run%%:*}; item=$${run##*:}; \
	    $(PYTHON) tests/spares/damage_spares.py $$damage $(ECO2_SPARES_DEF) $(SPARES_SETTINGS) $(ECO2_SPARES_BAD_DIR) \
	        --used $(ECO2_SPARES_USED) || exit 1; \
	    $(SPARES_CHECK) $(ECO2_SPARES_BAD_DIR)/$$damage.tcl --base $(SPARES_DEF) --used $(ECO2_SPARES_BAD_DIR)/$$damage.tsv \
	        $(ECO2_SPARES_BAD_DIR)/$$damage.def > $(ECO2_SPARES_BAD_DIR)/$$damage.log 2>&1; \
	    status=$$?; \
	    rm -f $(ECO2_SPARES_BAD_DIR)/$$damage.def; \
	    grep -E '^(FAIL|spare check)' $(ECO2_SPARES_BAD_DIR)/$$damage.log; \
	    if [ $$status = 1 ] && grep -q "^FAIL $$item:" $(ECO2_SPARES_BAD_DIR)/$$damage.log; then \
	        echo "PASS $$damage: the check failed on $$item"; \
	    else \
	        echo "FAIL $$damage: the check did not fail on $$item (exit status $$status)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# ============================================================================
# Picture
# ============================================================================

# The viewer marks and labels cells only with its window open, so the
# picture is drawn in GUI mode on the offscreen platform, and the script
# ends the session itself.
$(SPARES_DIR)/spares.png: $(SPARES_DEF) tests/spares/picture_spares.tcl $(SPARES_SETTINGS)
	@mkdir -p $(@D)
	SPARES_DEF=$(SPARES_DEF) SPARES_PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads 2 \
	    tests/spares/picture_spares.tcl > $(SPARES_DIR)/picture.log 2>&1 || (tail -20 $(SPARES_DIR)/picture.log; exit 1)
	@test -s $@ || (echo "no picture written"; exit 1)

spares-picture: $(SPARES_DIR)/spares.png
