# ----------------------------------------------------------------------------
# Makefile    Build, test and hand-off targets of koel_rec
# ----------------------------------------------------------------------------

include tools/tools.mk

PYTHON       ?= python3

# Outline of the layout. The standard builds in build/, every other outline
# in a folder of its own below it, so that two outlines build side by side.
OUTLINE      ?= standard
OUTLINES      = $(patsubst flow/settings/outline_%.tcl,%,$(wildcard flow/settings/outline_*.tcl))
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE=$(OUTLINE) has no settings, choose one of: $(OUTLINES))
endif
ifeq ($(OUTLINE),standard)
BUILD          ?= build
OUTLINE_SUFFIX  =
else
BUILD          ?= build/$(OUTLINE)
OUTLINE_SUFFIX  = _$(OUTLINE)
endif
SIGNOFF_CONFIG  = koel_rec$(OUTLINE_SUFFIX)
FLOW_DIR     ?= $(BUILD)/flow
FLOW_THREADS ?= 8
FLOW_HOME    ?= /opt/orfs/flow

export OUTLINE FLOW_DIR FLOW_THREADS FLOW_HOME FLOW_HOOKS

.PHONY: unit synth floorplan place report scan-enable-report check-floorplan early check-targets \
        check-targets-layout signoff-sources reset-xcheck review-cases outline-layout outline-signoff outline-checks outline-ci \
        source-checks signoff ci FORCE

# Unit simulations
UNITS = $(patsubst tests/unit/%.f,%,$(wildcard tests/unit/*.f))

unit: $(addprefix unit-,$(UNITS))

# A unit bench passes on a zero exit status with a BENCH PASS line and no
# BENCH FAIL line, since some benches end through $$finish after a miss.
unit-%:
	mkdir -p $(BUILD)/unit/$*
	$(PYTHON) tests/unit/$*_gen.py $(BUILD)/unit/$*
	cd $(BUILD)/unit/$* && $(SIM_RUN) -F $(CURDIR)/tests/unit/$*.f --top $*_tb +cases=$(abspath $(BUILD)/unit/$*) \
	  > sim.log 2>&1; status=$$?; cat sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' sim.log || grep -q 'BENCH FAIL' sim.log; then \
	    echo "unit-$*: the bench did not pass (exit status $$status)"; exit 1; fi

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

SETTINGS    = flow/settings/platform.tcl flow/settings/outline_$(OUTLINE).tcl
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
include tests/unit/rec_loop_bad_input.mk
include tests/crossing_1500/crossing_1500.mk
include tests/spares/spares.mk
include tests/floorplan/floorplan.mk

# Saturation record runs on the RTL and the final netlist
include tests/clipped/clipped.mk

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
	signoff run signoff/$(SIGNOFF_CONFIG).toml --early $(FLOW_DIR)/7_placed.def --out $(BUILD)/signoff/early

# Release targets that the sign-off has no figure for, one table an outline
TARGETS_TABLE = tests/release_targets$(OUTLINE_SUFFIX).toml

# The compact's table also takes clock power and drop from its sign-off
# run. Before that run, check-targets-layout judges every other row and
# names the rows that it leaves to the sign-off.
TARGETS_REPORT = $(BUILD)/signoff/$(SIGNOFF_CONFIG)/report.json

check-targets: path-report report tests/release_targets.py $(TARGETS_TABLE)
	$(PYTHON) tests/release_targets.py $(TARGETS_TABLE) $(FLOW_DIR) $(PATH_REPORT_DIR) --signoff $(TARGETS_REPORT)

check-targets-layout: path-report report tests/release_targets.py $(TARGETS_TABLE)
	$(PYTHON) tests/release_targets.py $(TARGETS_TABLE) $(FLOW_DIR) $(PATH_REPORT_DIR)

signoff-sources:
	signoff run signoff/$(SIGNOFF_CONFIG).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/sources

# ============================================================================
# Sign-off and CI of both outlines
# ============================================================================

# Checks of the RTL and its benches, run once
SOURCE_CHECKS = signoff-sources reset-xcheck review-cases hold-checker-bad-input unit-rec_regs-bad-input \
                unit-rec_loop-bad-input crossing-1500 crossing-1500-bad-input clipped-rtl clipped-bad-input

# Checks of one outline's layout
LAYOUT_CHECKS = check-floorplan check-floorplan-bad-input check-views equiv scan-shift check-spares \
                check-spares-bad-input clipped-netlist

# The configurations of each outline: the standard is judged at both
# grades, the compact at 1.40 GHz. The release bars apply unless
# SIGNOFF_FLAGS is set empty.
CONFIGS_standard = koel_rec koel_rec_1500
CONFIGS_compact  = koel_rec_compact
SIGNOFF_FLAGS   ?= --release

# Threads of each outline's flow, fixed for every stage, since the
# router's results follow them: both flows run side by side on 15 cores.
# A thread count given on the command line holds for the back-end stages
# too, so each outline names one count.
THREADS_standard = FLOW_THREADS=8 BACKEND_THREADS=8
THREADS_compact  = FLOW_THREADS=6 BACKEND_THREADS=6

# Each outline's folders are given on the command line, since this make
# exports FLOW_DIR, which a sub-make would otherwise take from its
# environment for the other outline.
FOLDER_standard = build
FOLDER_compact  = build/compact

OUTLINE_MAKE = $(MAKE) --no-print-directory OUTLINE=$(1) BUILD=$(FOLDER_$(1)) FLOW_DIR=$(FOLDER_$(1))/flow $(THREADS_$(1))

# One outline: its layout, GDS, views and picture
outline-layout: gds views picture

# One outline's sign-off configurations, one at a time, since each takes
# up to 30 GB of memory
outline-signoff:
	@mkdir -p $(BUILD)/signoff
	@for config in $(CONFIGS_$(OUTLINE)); do \
	    signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) -j 6 --out $(BUILD)/signoff/$$config; \
	    echo "$$?" > $(BUILD)/signoff/$$config.status; \
	done

# Runs each named check, says PASS or FAIL for each, and counts them
define run_checks
passed=0; failed=0; \
for check in $(2); do \
    if $(1) $$check; then passed=$$((passed + 1)); echo "PASS $(3) $$check"; \
    else failed=$$((failed + 1)); echo "FAIL $(3) $$check"; fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

outline-checks:
	@$(call run_checks,$(MAKE) --no-print-directory,$(LAYOUT_CHECKS) check-targets,$(OUTLINE))

outline-ci:
	@$(call run_checks,$(MAKE) --no-print-directory,place report early $(LAYOUT_CHECKS) final check-targets-layout,$(OUTLINE))

source-checks:
	@$(call run_checks,$(MAKE) --no-print-directory,$(SOURCE_CHECKS) $(addprefix unit-,$(UNITS)),sources)

# Both layouts are built side by side, then the sign-offs and the checks
# run. The closing line counts every verdict.
signoff:
	@mkdir -p $(BUILD)/logs
	$(call OUTLINE_MAKE,standard) outline-layout > $(BUILD)/logs/layout_standard.log 2>&1 & \
	$(call OUTLINE_MAKE,compact) outline-layout > $(BUILD)/logs/layout_compact.log 2>&1 & \
	wait
	$(call OUTLINE_MAKE,standard) outline-layout
	$(call OUTLINE_MAKE,compact) outline-layout
	$(call OUTLINE_MAKE,standard) outline-signoff
	$(call OUTLINE_MAKE,compact) outline-signoff
	@passed=0; failed=0; \
	for outline in standard compact; do \
	    folder=$$([ $$outline = standard ] && echo $(FOLDER_standard) || echo $(FOLDER_compact)); \
	    for config in $$([ $$outline = standard ] && echo "$(CONFIGS_standard)" || echo "$(CONFIGS_compact)"); do \
	        if [ "$$(cat $$folder/signoff/$$config.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); echo "PASS signoff $$config"; \
	        else failed=$$((failed + 1)); echo "FAIL signoff $$config"; fi; \
	    done; \
	done; \
	for outline in standard compact; do \
	    folder=$$([ $$outline = standard ] && echo $(FOLDER_standard) || echo $(FOLDER_compact)); \
	    if $(MAKE) --no-print-directory OUTLINE=$$outline BUILD=$$folder FLOW_DIR=$$folder/flow outline-checks \
	        > $(BUILD)/logs/checks_$$outline.log 2>&1; then :; fi; \
	    grep -E "^(PASS|FAIL) $$outline " $(BUILD)/logs/checks_$$outline.log; \
	    passed=$$((passed + $$(grep -c "^PASS $$outline " $(BUILD)/logs/checks_$$outline.log))); \
	    failed=$$((failed + $$(grep -c "^FAIL $$outline " $(BUILD)/logs/checks_$$outline.log))); \
	    grep -q '^[0-9]* passed, [0-9]* failed$$' $(BUILD)/logs/checks_$$outline.log || { echo "FAIL checks of $$outline: no closing line"; failed=$$((failed + 1)); }; \
	done; \
	if $(MAKE) --no-print-directory source-checks > $(BUILD)/logs/checks_sources.log 2>&1; then :; fi; \
	grep -E '^(PASS|FAIL) sources ' $(BUILD)/logs/checks_sources.log; \
	passed=$$((passed + $$(grep -c '^PASS sources ' $(BUILD)/logs/checks_sources.log))); \
	failed=$$((failed + $$(grep -c '^FAIL sources ' $(BUILD)/logs/checks_sources.log))); \
	grep -q '^[0-9]* passed, [0-9]* failed$$' $(BUILD)/logs/checks_sources.log || { echo "FAIL source checks: no closing line"; failed=$$((failed + 1)); }; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# CI builds both outlines through detailed routing side by side, each with
# its early sign-off and layout checks, while the source checks run. Every
# check runs, and the closing line counts them.
ci:
	@mkdir -p $(BUILD)/logs build/compact
	@$(call OUTLINE_MAKE,standard) outline-ci > $(BUILD)/logs/ci_standard.log 2>&1 & \
	$(call OUTLINE_MAKE,compact) outline-ci > $(BUILD)/logs/ci_compact.log 2>&1 & \
	$(MAKE) --no-print-directory source-checks > $(BUILD)/logs/ci_sources.log 2>&1 & \
	wait; \
	passed=0; failed=0; \
	for part in sources standard compact; do \
	    log=$(BUILD)/logs/ci_$$part.log; \
	    grep -E "^(PASS|FAIL) $$part " $$log; \
	    grep -q '^[0-9]* passed, [0-9]* failed$$' $$log || { echo "FAIL ci $$part: no closing line"; tail -20 $$log; failed=$$((failed + 1)); }; \
	    passed=$$((passed + $$(grep -c "^PASS $$part " $$log))); \
	    failed=$$((failed + $$(grep -c "^FAIL $$part " $$log))); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:
