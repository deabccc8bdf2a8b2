# ----------------------------------------------------------------------------
# eco2.mk    Saturation record ECO on release 1.3's routed layout
# ----------------------------------------------------------------------------

.PHONY: eco2-source eco2-synth eco2-base eco2 eco2-final eco2-gds eco2-views eco2-picture eco2-update-views \
        eco2-sources eco2-equiv eco2-scan-shift eco2-reset-xcheck eco2-review-cases eco2-unit \
        eco2-unit-bad-input eco2-check-views eco2-check-targets eco2-check-spares eco2-check-spares-bad-input

ECO2_DIR   = $(BUILD)/eco2
ECO2_SRC   = $(ECO2_DIR)/src
ECO2_FLOW  = $(ECO2_DIR)/flow
ECO2_PATCH = eco/eco2_clipped.patch
ECO2_KEYS  = $(ECO2_DIR)/keys
ECO2_LOGS  = $(ECO2_FLOW)/logs

# Release 1.3's final DEF (Release 1.3 Build Record, section 1)
ECO2_BASE_MD5 = 1bbef769e48c0b71072175b803e4a8cf

# ============================================================================
# Patched copy
# ============================================================================

# The copy holds what the patch, synthesis, the cases and the copy's own
# checks read. Its cases are written again by the patched generator.
ECO2_COPY   = Makefile design.json constraints doc eco flow model rtl tb tests tools
ECO2_INPUTS = $(ECO2_PATCH) eco/design_json.py $(sort $(shell find $(ECO2_COPY) -type f -not -path 'tests/cases/*'))

$(ECO2_KEYS)/source.md5: $(ECO2_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy is made beside the old one and moved in whole, so that a run
# that reads the old copy never meets release 1.3's cases in it.
$(ECO2_DIR)/design.json: $(ECO2_KEYS)/source.md5
	rm -rf $(ECO2_SRC).new
	mkdir -p $(ECO2_SRC).new
	cp -r $(ECO2_COPY) $(ECO2_SRC).new/
	patch -d $(ECO2_SRC).new -p1 --quiet < $(ECO2_PATCH)
	cd $(ECO2_SRC).new && $(PYTHON) tests/gen_cases.py > $(CURDIR)/$(ECO2_DIR)/gen_cases.log 2>&1 \
	    || (tail -20 $(CURDIR)/$(ECO2_DIR)/gen_cases.log; exit 1)
	rm -rf $(ECO2_SRC)
	mv $(ECO2_SRC).new $(ECO2_SRC)
	$(PYTHON) eco/design_json.py $(ECO2_SRC) $@

eco2-source: $(ECO2_DIR)/design.json

# Make in the copy works on the ECO's flow folder. The ECO's databases are
# built here, never by the copy's flow stages, which would start again
# from synthesis.
ECO2_FLOW_ABS = $(abspath $(ECO2_FLOW))
ECO2_MAKE     = $(MAKE) --no-print-directory -C $(ECO2_SRC) FLOW_DIR=$(ECO2_FLOW_ABS) BUILD=$(abspath $(ECO2_DIR))/build \
                -o $(ECO2_FLOW_ABS)/11_eco.odb -o $(ECO2_FLOW_ABS)/final/$(DESIGN_NAME).def

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The sign-off's equivalence check compares the ECO netlist with this one.
$(ECO2_FLOW)/synth/koel_rec.v: $(ECO2_DIR)/design.json
	$(MAKE) --no-print-directory -C $(ECO2_SRC) FLOW_DIR=$(ECO2_FLOW_ABS) synth
	touch $@

eco2-synth: $(ECO2_FLOW)/synth/koel_rec.v

# ============================================================================
# Release 1.3's final layout
# ============================================================================

# The ECO starts only from release 1.3's final DEF, byte for byte.
$(ECO2_DIR)/base.md5: $(FINAL_DIR)/$(DESIGN_NAME).def
	@mkdir -p $(@D)
	md5sum $< | cut -d ' ' -f 1 > $@.new
	@if [ "$$(cat $@.new)" != "$(ECO2_BASE_MD5)" ]; then \
	    echo "FAIL the final DEF is not release 1.3's: md5 $$(cat $@.new), expected $(ECO2_BASE_MD5)"; rm -f $@.new; exit 1; fi
	mv $@.new $@
	@echo "release 1.3's final DEF: md5 $(ECO2_BASE_MD5)"

eco2-base: $(ECO2_DIR)/base.md5

# ============================================================================
# ECO stages
# ============================================================================

ECO2_LIBERTY  = $(filter-out %FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_TT_*.lib*))
ECO2_LEF_ARGS = $(addprefix --lef ,$(GDS_LEFS))

# Nets of the change by their function in release 1.3's netlist
$(ECO2_FLOW)/eco2_nets.tcl: $(ECO2_DIR)/base.md5 flow/eco2_find.py
	@mkdir -p $(ECO2_FLOW)/reports $(ECO2_LOGS)
	$(PYTHON) flow/eco2_find.py --netlist $(FINAL_DIR)/$(DESIGN_NAME).v --def $(FINAL_DIR)/$(DESIGN_NAME).def \
	    --out $@ --report $(ECO2_FLOW)/reports/eco2_nets.tsv $(ECO2_LIBERTY) > $(ECO2_LOGS)/eco2_find.log 2>&1 \
	    || (tail -20 $(ECO2_LOGS)/eco2_find.log; exit 1)

# Spare cells connected, new nets and moved loads, with no wiring yet
$(ECO2_FLOW)/eco2_edit.def: $(ECO2_FLOW)/eco2_nets.tcl flow/eco2_clipped.tcl flow/settings/eco2.tcl $(SETTINGS) $(CONSTRAINTS)
	ECO2_START=$(FINAL_DIR)/$(DESIGN_NAME).def ECO2_SPEF=$(FINAL_DIR)/$(DESIGN_NAME)_ss.spef ECO2_NETS=$< FLOW_DIR=$(ECO2_FLOW) \
	    $(PNR_RUN) flow/eco2_clipped.tcl > $(ECO2_LOGS)/eco2_clipped.log 2>&1 || (tail -20 $(ECO2_LOGS)/eco2_clipped.log; exit 1)

# New wiring alone, routed in a scratch layout where all else is fixed, and
# spliced into the edited DEF
ECO2_SCRATCH = $(ECO2_FLOW)/scratch

# A tap joins the nearest kept pin of its net. Where the kept wiring shuts
# that pin in, the router finds no access point on it, and where the
# spliced branch breaks a rule against a neighbour that the scratch layout
# could not see, the router's check of the spliced layout names the net.
# Either way the anchor is avoided and the scratch layout written again,
# at most six times. Any other fault fails the stage.
ECO2_ROUTE_TRIES = 1 2 3 4 5 6

# Joined to kept wiring, a branch leaves same-net overlap markers in the
# router's check, so taps join pins.
ECO2_ANCHOR = pin

$(ECO2_FLOW)/eco2_routed.def: $(ECO2_FLOW)/eco2_edit.def flow/eco_route.py flow/eco_route.tcl flow/settings/eco_route.tcl $(SETTINGS)
	rm -rf $(ECO2_SCRATCH)
	mkdir -p $(ECO2_SCRATCH)
	touch $(ECO2_SCRATCH)/avoided.txt
	@for try in $(ECO2_ROUTE_TRIES); do \
	    echo "scratch route, try $$try"; \
	    $(PYTHON) flow/eco_route.py prepare $(ECO2_LEF_ARGS) --base $(FINAL_DIR)/$(DESIGN_NAME).def --edit $< \
	        --anchor $(ECO2_ANCHOR) --avoid $(ECO2_SCRATCH)/avoided.txt --scratch $(ECO2_SCRATCH)/scratch.def --plan $(ECO2_SCRATCH)/plan.json \
	        > $(ECO2_LOGS)/eco2_prepare.log 2>&1 || { tail -20 $(ECO2_LOGS)/eco2_prepare.log; exit 1; }; \
	    ECO_SCRATCH_DEF=$(ECO2_SCRATCH)/scratch.def ECO_ROUTED_DEF=$(ECO2_SCRATCH)/routed.def ECO_REPORT_DIR=$(ECO2_SCRATCH) \
	        $(PNR_RUN) flow/eco_route.tcl > $(ECO2_LOGS)/eco2_route.log 2>&1; status=$$?; \
	    $(PYTHON) flow/eco_route.py shut $(ECO2_LOGS)/eco2_route.log --plan $(ECO2_SCRATCH)/plan.json \
	        >> $(ECO2_SCRATCH)/avoided.txt; shut=$$?; \
	    if [ $$shut = 2 ]; then exit 1; fi; \
	    if [ $$shut = 1 ]; then continue; fi; \
	    if [ $$status != 0 ]; then tail -20 $(ECO2_LOGS)/eco2_route.log; exit 1; fi; \
	    $(PYTHON) flow/eco_route.py splice $(ECO2_LEF_ARGS) --edit $< --plan $(ECO2_SCRATCH)/plan.json \
	        --routed $(ECO2_SCRATCH)/routed.def --final $@.new --report $(ECO2_FLOW)/reports/eco2_wiring.txt \
	        > $(ECO2_LOGS)/eco2_splice.log 2>&1 || { tail -20 $(ECO2_LOGS)/eco2_splice.log; exit 1; }; \
	    ECO_CHECK_DEF=$@.new ECO_REPORT_DIR=$(ECO2_FLOW)/reports FLOW_DIR=$(ECO2_FLOW) \
	        $(PNR_RUN) flow/eco_route.tcl > $(ECO2_LOGS)/eco2_check.log 2>&1 && { mv $@.new $@; exit 0; }; \
	    grep -q '^eco check: [0-9]* router violations' $(ECO2_LOGS)/eco2_check.log || { tail -20 $(ECO2_LOGS)/eco2_check.log; exit 1; }; \
	    $(PYTHON) flow/eco_route.py blame $(ECO2_FLOW)/reports/eco_final_drc.rpt --plan $(ECO2_SCRATCH)/plan.json \
	        >> $(ECO2_SCRATCH)/avoided.txt || [ $$? = 1 ] || exit 1; \
	done; \
	echo "FAIL the spliced layout is not clean after six tries"; exit 1

# The routed DEF becomes the database that the final stage reads.
$(ECO2_FLOW)/11_eco.odb: $(ECO2_FLOW)/eco2_routed.def flow/eco2_database.tcl
	ECO2_DEF=$< FLOW_DIR=$(ECO2_FLOW) $(PNR_RUN) flow/eco2_database.tcl > $(ECO2_LOGS)/eco2_database.log 2>&1 \
	    || (tail -20 $(ECO2_LOGS)/eco2_database.log; exit 1)

$(ECO2_KEYS)/final.md5: flow/final.tcl flow/stall_broadcast.tcl $(CONSTRAINTS) $(ECO2_FLOW)/11_eco.odb \
        $(addprefix flow/settings/,$(addsuffix .tcl,platform place cts route synth final reports)) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_FLOW)/final/$(DESIGN_NAME).def: $(ECO2_KEYS)/final.md5
	FLOW_DIR=$(ECO2_FLOW) $(PNR_RUN) flow/final.tcl > $(ECO2_LOGS)/final.log 2>&1 \
	    || (tail -20 $(ECO2_LOGS)/final.log; exit 1)

# Both stages run on the back end's fixed thread count.
$(ECO2_FLOW)/eco2_routed.def $(ECO2_FLOW)/final/$(DESIGN_NAME).def: private FLOW_THREADS = $(BACKEND_THREADS)

eco2:       $(ECO2_FLOW)/11_eco.odb
eco2-final: $(ECO2_FLOW)/final/$(DESIGN_NAME).def eco2-synth

# ============================================================================
# GDS, views and picture of the ECO
# ============================================================================

# Make in the copy takes the ECO's final database as given, so each result
# that follows from it is taken away first whenever that database is newer.
ECO2_FINAL   = $(ECO2_FLOW)/final/$(DESIGN_NAME).def
ECO2_HANDOFF = $(ECO2_DIR)/build/handoff

$(ECO2_FLOW)/final/$(DESIGN_NAME).gds: $(ECO2_FINAL) | $(ECO2_DIR)/design.json
	rm -f $@ $(ECO2_FLOW)/final/klayout.lyt
	$(ECO2_MAKE) gds

$(ECO2_HANDOFF)/MANIFEST.txt: $(ECO2_FINAL) $(ECO2_FLOW)/final/$(DESIGN_NAME).gds | $(ECO2_DIR)/design.json
	rm -rf $(ECO2_HANDOFF)
	$(ECO2_MAKE) handoff

$(ECO2_FLOW)/final/layout.png: $(ECO2_FINAL) | $(ECO2_DIR)/design.json
	rm -f $@
	$(ECO2_MAKE) $(ECO2_FLOW_ABS)/final/layout.png

eco2-gds:     $(ECO2_FLOW)/final/$(DESIGN_NAME).gds
eco2-views:   $(ECO2_HANDOFF)/MANIFEST.txt
eco2-picture: $(ECO2_FLOW)/final/layout.png
	cp $< runs/release_1_4_layout.png

# The ECO's committed views stand beside release 1.3's.
eco2-update-views: eco2-views
	@mkdir -p views/eco2
	cp $(ECO2_HANDOFF)/$(DESIGN_NAME).lef $(ECO2_HANDOFF)/$(DESIGN_NAME)_*.lib views/eco2/

# ============================================================================
# Checks of the patched copy and the ECO netlist
# ============================================================================

eco2-sources: eco2-source
	signoff run signoff/koel_rec_eco2.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco2_sources

# The equivalence proof compares the ECO netlist with the patched RTL,
# relating registers through the patched synthesis's stages by name, so
# its copy of the netlist gives the two flags' spare flip-flops the names
# of the registers they hold.
ECO2_CHECKS_DIR = $(abspath $(ECO2_DIR))/checks

eco2-equiv: eco2-final eco2-synth tests/name_flags.py
	rm -rf $(ECO2_DIR)/checks/netlist $(ECO2_DIR)/checks/named
	$(ECO2_MAKE) CHECK_DB=$(ECO2_FLOW_ABS)/12_final.odb CHECK_DIR=$(ECO2_CHECKS_DIR) $(ECO2_CHECKS_DIR)/netlist/koel_rec.v
	mkdir -p $(ECO2_DIR)/checks/named
	$(PYTHON) tests/name_flags.py $(ECO2_DIR)/checks/netlist/koel_rec.v $(ECO2_FLOW)/reports/eco2_spares.tsv \
	    $(ECO2_FLOW)/synth/koel_rec.v $(ECO2_DIR)/checks/named/koel_rec.v
	$(ECO2_MAKE) CHECK_DIR=$(ECO2_CHECKS_DIR) CHECK_NETLIST=$(ECO2_CHECKS_DIR)/named/koel_rec.v equiv

eco2-scan-shift: eco2-final
	rm -rf $(ECO2_DIR)/checks/netlist
	$(ECO2_MAKE) CHECK_DB=$(ECO2_FLOW_ABS)/12_final.odb CHECK_DIR=$(ECO2_CHECKS_DIR) scan-shift

eco2-reset-xcheck eco2-review-cases eco2-unit-bad-input: eco2-source
	$(ECO2_MAKE) $(patsubst eco2-%,%,$(patsubst eco2-unit-bad-input,unit-rec_regs-bad-input,$@))

eco2-unit: eco2-source
	$(ECO2_MAKE) unit-rec_regs

eco2-check-views: eco2-views
	$(ECO2_MAKE) check-views

# The path report of the ECO reads release 1.3's table of the hold buffers
# that its ECO stage took out or put back, which the metal-only change
# keeps.
eco2-check-targets: eco2-final tests/release_targets.py tests/release_targets_eco2.toml
	cp $(FLOW_DIR)/reports/eco_hold_buffers.tsv $(ECO2_FLOW)/reports/eco_hold_buffers.tsv
	$(ECO2_MAKE) path-report
	$(PYTHON) tests/release_targets.py tests/release_targets_eco2.toml $(ECO2_FLOW) $(ECO2_DIR)/build/paths
