# ----------------------------------------------------------------------------
# Makefile    Build, test and hand-off targets of koel_rec
# ----------------------------------------------------------------------------

include tools/tools.mk

PYTHON       ?= python3
BUILD        ?= build
FLOW_DIR     ?= $(BUILD)/flow
FLOW_THREADS ?= 8
FLOW_HOME    ?= /opt/orfs/flow

export FLOW_DIR FLOW_THREADS FLOW_HOME FLOW_HOOKS

.PHONY: fold-equiv fold-equiv-bad-input unit synth floorplan place report scan-enable-report check-floorplan early signoff-sources reset-xcheck review-cases signoff ci FORCE

# Unit simulations
UNITS = $(patsubst tests/unit/%.f,%,$(wildcard tests/unit/*.f))

unit: $(addprefix unit-,$(UNITS))

unit-%:
	mkdir -p $(BUILD)/unit/$*
	$(PYTHON) tests/unit/$*_gen.py $(BUILD)/unit/$*
	cd $(BUILD)/unit/$* && $(SIM_RUN) -F $(CURDIR)/tests/unit/$*.f --top $*_tb +cases=$(abspath $(BUILD)/unit/$*)

# ============================================================================
# Flow
# ============================================================================

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage's key file holds the checksums of its inputs and is rewritten
# only when one of them differs.
# The held-word checker stands among the design's files, since its bind
# reaches inside the design, which a bench may not. Synthesis and the
# project's own benches read the RTL under rtl/ alone.
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))' 2>/dev/null)
export RTL_FILES

SETTINGS    = flow/settings/platform.tcl
# The flow times the functional mode alone, so the shift mode's file is no
# input of any stage.
CONSTRAINTS = $(filter-out constraints/koel_rec_shift.sdc,$(wildcard constraints/*.sdc))
KEYS        = $(FLOW_DIR)/keys
LOGS        = $(FLOW_DIR)/logs

# stage, script inputs, previous result, result, settings
define flow_stage
$(KEYS)/$(1).md5: $(2) $(3) $(SETTINGS) $(addprefix flow/settings/,$(addsuffix .tcl,$(5))) $(wildcard $(FLOW_HOOKS)/$(1).tcl) FORCE
	@mkdir -p $$(@D)
	@md5sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/$(4): $(KEYS)/$(1).md5
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || (tail -20 $(LOGS)/$(1).log; exit 1)
endef

$(KEYS)/synth.md5: $(RTL_FILES) $(wildcard design.json) $(CONSTRAINTS) $(SYNTH_SCRIPT) $(SETTINGS) flow/settings/synth.tcl FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/synth/koel_rec.v: $(KEYS)/synth.md5
	@mkdir -p $(LOGS)
	$(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)

$(eval $(call flow_stage,floorplan,flow/floorplan.tcl $(CONSTRAINTS) signoff/release_1_2_pins.def,$(FLOW_DIR)/synth/koel_rec.v,1_floorplan.odb,floorplan scan))
$(eval $(call flow_stage,taps,flow/taps.tcl,$(FLOW_DIR)/1_floorplan.odb,2_taps.odb,floorplan taps))
$(eval $(call flow_stage,grid,flow/grid.tcl flow/grid_feeds.tcl,$(FLOW_DIR)/2_taps.odb,3_grid.odb,floorplan grid))
$(eval $(call flow_stage,scan_swap,flow/scan_swap.tcl,$(FLOW_DIR)/3_grid.odb,4_scan.odb,scan))
$(eval $(call flow_stage,global_place,flow/global_place.tcl $(CONSTRAINTS),$(FLOW_DIR)/4_scan.odb,5_global_place.odb,place))
$(eval $(call flow_stage,spare_cells,flow/spare_cells.tcl,$(FLOW_DIR)/5_global_place.odb,5_spares.odb,spare))
$(eval $(call flow_stage,scan_stitch,flow/scan_stitch.tcl,$(FLOW_DIR)/5_spares.odb,6_scan_stitch.odb,scan))
$(eval $(call flow_stage,detail_place,flow/detail_place.tcl $(CONSTRAINTS),$(FLOW_DIR)/6_scan_stitch.odb,7_placed.odb,place))
$(eval $(call flow_stage,report_placed,flow/report_placed.tcl flow/stall_broadcast.tcl $(CONSTRAINTS),$(FLOW_DIR)/7_placed.odb,reports/placed_summary.rpt,reports))

synth:     $(FLOW_DIR)/synth/koel_rec.v
floorplan: $(FLOW_DIR)/1_floorplan.odb
place:     $(FLOW_DIR)/7_placed.odb
report:    $(FLOW_DIR)/reports/placed_summary.rpt

# Clock trees, routing, ECO, final database and hand-off views
include flow/backend.mk
include flow/handoff.mk
include flow/reports.mk

# ============================================================================
# Checks
# ============================================================================

# Equivalence and scan shift on the flow's last netlist
CHECK_DB ?= $(FLOW_DIR)/11_eco.odb
include tests/checks.mk

include tests/hold_checker/hold_checker.mk
include tests/unit/rec_regs_bad_input.mk
include tests/crossing_1500/crossing_1500.mk
include tests/spares/spares.mk

# Saturation record runs on the RTL and the final netlist
include tests/clipped/clipped.mk

# Folding proof of release 1.5: synthesis of the RTL on main against
# release 1.4's RTL, which is commit c150533's RTL with its ECO's patch
# applied. The text of the two RTL sets is compared first, then the checker
# compares the netlist with the patched RTL register by register. The
# netlist is copied, so that the patched RTL is no input of the flow's
# synthesis.
FOLD_COMMIT = c150533
FOLD_PATCH  = eco/eco2_clipped.patch
FOLD_DIR    = $(BUILD)/fold

fold-equiv: $(FLOW_DIR)/synth/koel_rec.v
	rm -rf $(FOLD_DIR)
	mkdir -p $(FOLD_DIR)/src
	git archive $(FOLD_COMMIT) | tar -x -C $(FOLD_DIR)/src
	cd $(FOLD_DIR)/src && patch -p1 --quiet < $(FOLD_PATCH)
	diff -r $(FOLD_DIR)/src/rtl rtl && echo "fold-equiv: RTL text equal to release 1.4's patched RTL"
	cp $(FLOW_DIR)/synth/koel_rec.v $(FOLD_DIR)/koel_rec.v
	$(MAKE) --no-print-directory equiv CHECK_DIR=$(FOLD_DIR) CHECK_NETLIST=$(FOLD_DIR)/koel_rec.v \
	    RTL_FILES="$(addprefix $(FOLD_DIR)/src/,$(RTL_FILES))"

# The proof must fail on a broken reference: the patched RTL with a
# clearing write given priority over a saturation in the same cycle.
FOLD_BAD_PATCH = tests/fold/clear_wins.patch
FOLD_BAD_DIR   = $(BUILD)/fold_bad

fold-equiv-bad-input: $(FLOW_DIR)/synth/koel_rec.v $(FOLD_BAD_PATCH)
	rm -rf $(FOLD_BAD_DIR)
	mkdir -p $(FOLD_BAD_DIR)/src
	git archive $(FOLD_COMMIT) | tar -x -C $(FOLD_BAD_DIR)/src
	cd $(FOLD_BAD_DIR)/src && patch -p1 --quiet < $(FOLD_PATCH)
	patch -d $(FOLD_BAD_DIR)/src -p1 --quiet < $(FOLD_BAD_PATCH)
	@if diff -rq $(FOLD_BAD_DIR)/src/rtl rtl > /dev/null; then echo "FAIL the broken reference equals the RTL"; exit 1; fi
	cp $(FLOW_DIR)/synth/koel_rec.v $(FOLD_BAD_DIR)/koel_rec.v
	@if $(MAKE) --no-print-directory equiv CHECK_DIR=$(FOLD_BAD_DIR) CHECK_NETLIST=$(FOLD_BAD_DIR)/koel_rec.v \
	    RTL_FILES="$(addprefix $(FOLD_BAD_DIR)/src/,$(RTL_FILES))"; then \
	    echo "FAIL the proof passed on the broken reference"; exit 1; \
	else \
	    echo "PASS the proof failed on the broken reference"; \
	fi

# Directed checks of the review cases on the reference model
review-cases:
	$(PYTHON) tests/review_cases.py

# Four-state reset check of the control outputs
reset-xcheck:
	mkdir -p $(BUILD)/bench/reset_xcheck
	cd $(BUILD)/bench/reset_xcheck && $(SIM_RUN) $(addprefix $(CURDIR)/,$(RTL_FILES) $(wildcard tests/models/*.sv) tests/reset_xcheck/reset_xcheck_tb.sv) --top reset_xcheck_tb

# Scan enable tree and its shift mode timing on the final database
SCAN_ENABLE_REPORTS = $(foreach corner,ss ff,$(FLOW_DIR)/reports/scan_enable_$(corner).txt)

$(FLOW_DIR)/reports/scan_enable_%.txt: $(FLOW_DIR)/final/koel_rec.def flow/scan_enable.tcl constraints/koel_rec_shift.sdc
	REPORT_CORNER=$* REPORT_FILE=$@ $(PNR_RUN) flow/scan_enable.tcl > $(LOGS)/scan_enable_$*.log 2>&1 || (tail -20 $(LOGS)/scan_enable_$*.log; exit 1)
	grep -q '^scan_enable_hold_ps' $@

scan-enable-report: $(SCAN_ENABLE_REPORTS)
	cat $^

check-floorplan: $(FLOW_DIR)/7_placed.odb
	$(PNR_RUN) flow/check_floorplan.tcl

early: $(FLOW_DIR)/7_placed.odb
	signoff run signoff/koel_rec.toml --early $(FLOW_DIR)/7_placed.def

# Release targets that the sign-off has no figure for
check-targets: path-report tests/release_targets.py tests/release_targets.toml
	$(PYTHON) tests/release_targets.py tests/release_targets.toml $(FLOW_DIR) $(PATH_REPORT_DIR)

signoff-sources:
	signoff run signoff/koel_rec.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/sources

# Whole sign-off of the routed block, then the project's own checks
SIGNOFF_CHECKS = reset-xcheck review-cases check-floorplan check-views check-targets hold-checker-bad-input equiv scan-shift \
                 check-spares check-spares-bad-input crossing-1500 crossing-1500-bad-input unit-rec_regs-bad-input \
                 clipped-rtl clipped-netlist clipped-bad-input

# Both speed grades judge the layout, then the project's own checks run.
# The release bars apply unless SIGNOFF_FLAGS is set empty.
SIGNOFF_CONFIGS = koel_rec koel_rec_1500
SIGNOFF_FLAGS  ?= --release

signoff: gds views picture
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) -j 6 --out $(BUILD)/signoff/$$config; echo "$$?" > $(BUILD)/signoff/$$config.status; \
	done
	@passed=0; failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    if [ "$$(cat $(BUILD)/signoff/$$config.status)" = 0 ]; then passed=$$((passed + 1)); echo "PASS signoff $$config"; \
	    else failed=$$((failed + 1)); echo "FAIL signoff $$config"; fi; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); echo "PASS $$check"; \
	    else failed=$$((failed + 1)); echo "FAIL $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every check runs, and the closing line counts them.
CI_CHECKS = signoff-sources reset-xcheck review-cases hold-checker-bad-input $(addprefix unit-,$(UNITS)) unit-rec_regs-bad-input \
            crossing-1500 crossing-1500-bad-input place report early check-floorplan final check-spares check-spares-bad-input \
            check-views check-targets equiv scan-shift clipped-rtl clipped-netlist clipped-bad-input

ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); echo "PASS $$check"; \
	    else failed=$$((failed + 1)); echo "FAIL $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:
