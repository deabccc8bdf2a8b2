# ----------------------------------------------------------------------------
# eco1.mk    Loss-of-lock ECO on release 1.1's routed database
# ----------------------------------------------------------------------------

.PHONY: eco1-source eco1-synth eco1 eco1-final eco1-gds eco1-views eco1-picture eco1-update-views \
        eco1-sources eco1-equiv eco1-scan-shift eco1-reset-xcheck eco1-review-cases \
        eco1-check-views eco1-check-targets eco1-hold-checker-bad-input eco1-endpoints

ECO1_DIR   = $(BUILD)/eco1
ECO1_SRC   = $(ECO1_DIR)/src
ECO1_FLOW  = $(ECO1_DIR)/flow
ECO1_PATCH = eco/eco1_lost.patch
ECO1_KEYS  = $(ECO1_DIR)/keys

# ============================================================================
# Patched copy
# ============================================================================

# The copy holds what the patch, synthesis, the cases and the copy's own
# checks read. Its cases are written again by the patched generator.
ECO1_COPY   = Makefile design.json constraints doc eco flow model rtl tb tests tools
ECO1_INPUTS = $(ECO1_PATCH) eco/design_json.py $(sort $(shell find $(ECO1_COPY) -type f -not -path 'tests/cases/*'))

$(ECO1_KEYS)/source.md5: $(ECO1_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_DIR)/design.json: $(ECO1_KEYS)/source.md5
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPY) $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --quiet < $(ECO1_PATCH)
	cd $(ECO1_SRC) && $(PYTHON) tests/gen_cases.py > $(CURDIR)/$(ECO1_DIR)/gen_cases.log 2>&1 \
	    || (tail -20 $(CURDIR)/$(ECO1_DIR)/gen_cases.log; exit 1)
	$(PYTHON) eco/design_json.py $(ECO1_SRC) $@

eco1-source: $(ECO1_DIR)/design.json

# Make in the copy works on the ECO's flow folder. The ECO's databases are
# built here, never by the copy's flow stages, which would start again
# from synthesis.
ECO1_FLOW_ABS = $(abspath $(ECO1_FLOW))
ECO1_MAKE     = $(MAKE) --no-print-directory -C $(ECO1_SRC) FLOW_DIR=$(ECO1_FLOW_ABS) BUILD=$(abspath $(ECO1_DIR))/build \
                -o $(ECO1_FLOW_ABS)/11_eco.odb -o $(ECO1_FLOW_ABS)/final/koel_rec.def

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The sign-off's equivalence check compares the ECO netlist with this one.
$(ECO1_FLOW)/synth/koel_rec.v: $(ECO1_DIR)/design.json
	$(MAKE) --no-print-directory -C $(ECO1_SRC) FLOW_DIR=$(ECO1_FLOW_ABS) synth
	touch $@

eco1-synth: $(ECO1_FLOW)/synth/koel_rec.v

# ============================================================================
# ECO and final database
# ============================================================================

# The final stage writes release 1.1's final database beside its DEF, so
# the ECO can be made alone from an empty build folder.
$(FLOW_DIR)/12_final.odb: $(FINAL_DIR)/$(DESIGN_NAME).def ;

ECO1_SETTINGS = $(addprefix flow/settings/,$(addsuffix .tcl,platform place cts route final eco1))

$(ECO1_KEYS)/eco1.md5: flow/eco1_lost.tcl $(CONSTRAINTS) $(FLOW_DIR)/12_final.odb $(ECO1_SETTINGS) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Both stages run on the back end's fixed thread count.
$(ECO1_FLOW)/11_eco.odb $(ECO1_FLOW)/final/$(DESIGN_NAME).def: private FLOW_THREADS = $(BACKEND_THREADS)

$(ECO1_FLOW)/11_eco.odb: $(ECO1_KEYS)/eco1.md5 $(FINAL_DIR)/$(DESIGN_NAME).def
	@mkdir -p $(ECO1_FLOW)/logs
	ECO1_START=$(FLOW_DIR)/12_final.odb FLOW_DIR=$(ECO1_FLOW) $(PNR_RUN) flow/eco1_lost.tcl > $(ECO1_FLOW)/logs/eco1.log 2>&1 \
	    || (tail -20 $(ECO1_FLOW)/logs/eco1.log; exit 1)

$(ECO1_KEYS)/final.md5: flow/final.tcl flow/stall_broadcast.tcl $(CONSTRAINTS) $(ECO1_FLOW)/11_eco.odb \
        $(addprefix flow/settings/,$(addsuffix .tcl,platform place cts route synth final reports)) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_FLOW)/final/$(DESIGN_NAME).def: $(ECO1_KEYS)/final.md5
	FLOW_DIR=$(ECO1_FLOW) $(PNR_RUN) flow/final.tcl > $(ECO1_FLOW)/logs/final.log 2>&1 \
	    || (tail -20 $(ECO1_FLOW)/logs/final.log; exit 1)

eco1:       $(ECO1_FLOW)/11_eco.odb
eco1-final: $(ECO1_FLOW)/final/$(DESIGN_NAME).def eco1-synth

# ============================================================================
# GDS, views and pictures of the ECO
# ============================================================================

# Make in the copy takes the ECO's final database as given, so each result
# that follows from it is taken away first whenever that database is newer.
# The copy itself need only exist.
ECO1_FINAL   = $(ECO1_FLOW)/final/$(DESIGN_NAME).def
ECO1_HANDOFF = $(ECO1_DIR)/build/handoff

$(ECO1_FLOW)/final/$(DESIGN_NAME).gds: $(ECO1_FINAL) | $(ECO1_DIR)/design.json
	rm -f $@ $(ECO1_FLOW)/final/klayout.lyt
	$(ECO1_MAKE) gds

$(ECO1_HANDOFF)/MANIFEST.txt: $(ECO1_FINAL) $(ECO1_FLOW)/final/$(DESIGN_NAME).gds | $(ECO1_DIR)/design.json
	rm -rf $(ECO1_HANDOFF)
	$(ECO1_MAKE) handoff

$(ECO1_FLOW)/final/layout.png: $(ECO1_FINAL) | $(ECO1_DIR)/design.json
	rm -f $@
	$(ECO1_MAKE) picture

$(ECO1_FLOW)/final/eco1_area.png: $(ECO1_FINAL) flow/picture_eco1.tcl flow/settings/eco1.tcl
	FLOW_DIR=$(ECO1_FLOW) PICTURE_FILE=$@ $(PICTURE_RUN) flow/picture_eco1.tcl > $(ECO1_FLOW)/logs/picture_eco1.log 2>&1 \
	    || (tail -20 $(ECO1_FLOW)/logs/picture_eco1.log; exit 1)

eco1-gds:     $(ECO1_FLOW)/final/$(DESIGN_NAME).gds
eco1-views:   $(ECO1_HANDOFF)/MANIFEST.txt
eco1-picture: $(ECO1_FLOW)/final/layout.png $(ECO1_FLOW)/final/eco1_area.png
	cp $(ECO1_FLOW)/final/eco1_area.png runs/release_1_2_area.png

eco1-check-views eco1-check-targets: eco1-views
	$(ECO1_MAKE) $(patsubst eco1-%,%,$@)

# The ECO keeps release 1.1's hold buffers, so the release targets check
# reads release 1.1's table of the buffers that its ECO stage took out or
# put back.
eco1-check-targets: $(ECO1_FLOW)/reports/eco_hold_buffers.tsv

$(ECO1_FLOW)/reports/eco_hold_buffers.tsv: $(FLOW_DIR)/11_eco.odb $(ECO1_FLOW)/11_eco.odb
	cp $(FLOW_DIR)/reports/eco_hold_buffers.tsv $@

# The ECO's committed views stand beside release 1.1's.
eco1-update-views: eco1-views
	@mkdir -p views/eco1
	cp $(ECO1_HANDOFF)/$(DESIGN_NAME).lef $(ECO1_HANDOFF)/$(DESIGN_NAME)_*.lib views/eco1/

# ============================================================================
# Checks of the patched copy and the ECO netlist
# ============================================================================

eco1-sources: eco1-source
	signoff run signoff/koel_rec_eco1.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco1_sources

eco1-equiv eco1-scan-shift: eco1-final
	rm -rf $(ECO1_DIR)/checks/netlist
	$(ECO1_MAKE) CHECK_DB=$(ECO1_FLOW_ABS)/11_eco.odb CHECK_DIR=$(abspath $(ECO1_DIR))/checks $(patsubst eco1-%,%,$@)

eco1-reset-xcheck eco1-review-cases eco1-hold-checker-bad-input: eco1-source
	$(ECO1_MAKE) $(patsubst eco1-%,%,$@)


# ============================================================================
# Endpoint slack against release 1.1
# ============================================================================

# Every endpoint's slack on both final databases, and each move over 1 ps
# with whether the ECO touched its path
# Both sides mark the paths through the ECO's changed nets and resized
# cells, since a move can come from a path that was worst before it.
$(ECO1_DIR)/endpoints_base.tsv: $(FLOW_DIR)/12_final.odb $(ECO1_FINAL) flow/report_endpoints.tcl $(CONSTRAINTS)
	ENDPOINT_REPORT=$@ ENDPOINT_TOUCHED=$(ECO1_FLOW)/reports/eco1_touched_nets.txt \
	    ENDPOINT_RESIZED=$(ECO1_FLOW)/reports/eco1_resized.tsv \
	    $(PNR_RUN) flow/report_endpoints.tcl > $(ECO1_DIR)/endpoints_base.log 2>&1 \
	    || (tail -20 $(ECO1_DIR)/endpoints_base.log; exit 1)

$(ECO1_DIR)/endpoints_eco1.tsv: $(ECO1_FINAL) flow/report_endpoints.tcl $(CONSTRAINTS)
	ENDPOINT_REPORT=$@ FLOW_DIR=$(ECO1_FLOW) ENDPOINT_TOUCHED=$(ECO1_FLOW)/reports/eco1_touched_nets.txt \
	    ENDPOINT_RESIZED=$(ECO1_FLOW)/reports/eco1_resized.tsv \
	    $(PNR_RUN) flow/report_endpoints.tcl > $(ECO1_DIR)/endpoints_eco1.log 2>&1 \
	    || (tail -20 $(ECO1_DIR)/endpoints_eco1.log; exit 1)

$(ECO1_DIR)/endpoints.rst: $(ECO1_DIR)/endpoints_base.tsv $(ECO1_DIR)/endpoints_eco1.tsv flow/compare_endpoints.py
	$(PYTHON) flow/compare_endpoints.py $(filter %.tsv,$^) > $@.new
	mv $@.new $@

eco1-endpoints: $(ECO1_DIR)/endpoints.rst
	head -12 $<
