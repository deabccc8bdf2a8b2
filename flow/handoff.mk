# ----------------------------------------------------------------------------
# handoff.mk    Hand-off views of the routed block
# ----------------------------------------------------------------------------

.PHONY: handoff views update-views check-views

HANDOFF_DIR     = $(BUILD)/handoff
HANDOFF_SCRATCH = $(BUILD)/h_handoff
HANDOFF_THREADS ?= 4
VIEW_CORNERS    = ss tt ff
HANDOFF_MODES   = func func_1500 shift
FINAL_DEF       = $(FINAL_DIR)/$(DESIGN_NAME).def

# Every mode's constraints, since the flow stages take the 1.50 GHz functional ones only
HANDOFF_CONSTRAINTS = $(wildcard constraints/*.sdc)

HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SCRATCH=$(HANDOFF_SCRATCH)
STA_RUN     = sta -no_splash -exit

VIEW_LIBS     = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib)
VIEW_SDC      = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_views_$(corner).sdc)
HANDOFF_SDC   = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode).sdc)
HANDOFF_SPEF  = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef)
HANDOFF_FILES = $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(VIEW_LIBS) \
                $(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/$(DESIGN_NAME)_logic.v \
                $(HANDOFF_SPEF) $(HANDOFF_SDC) $(VIEW_SDC)

$(HANDOFF_FILES) $(HANDOFF_DIR)/MANIFEST.txt check-views: private FLOW_THREADS = $(HANDOFF_THREADS)

# ============================================================================
# Timing models and abstract
# ============================================================================

# One session a corner. The slow one also writes the abstract.
define view_session
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).lib $(HANDOFF_DIR)/$(DESIGN_NAME)_views_$(1).sdc $(2) &: $(FINAL_DEF) flow/views.tcl \
        flow/settings/platform.tcl flow/settings/cts.tcl flow/settings/place.tcl $(HANDOFF_CONSTRAINTS)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_SCRATCH)
	VIEW_CORNER=$(1) $(HANDOFF_ENV) $$(PNR_RUN) flow/views.tcl > $(HANDOFF_SCRATCH)/views_$(1).log 2>&1 \
	    || (tail -20 $(HANDOFF_SCRATCH)/views_$(1).log; exit 1)
endef

$(eval $(call view_session,ss,$(HANDOFF_DIR)/$(DESIGN_NAME).lef))
$(eval $(call view_session,tt,))
$(eval $(call view_session,ff,))

# ============================================================================
# Netlists and constraints
# ============================================================================

# The functional session writes both netlists, with and without fill and taps.
$(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc $(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/$(DESIGN_NAME)_logic.v &: \
        $(FINAL_DEF) flow/handoff.tcl flow/settings/platform.tcl $(HANDOFF_CONSTRAINTS)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_SCRATCH)
	HANDOFF_MODE=func $(HANDOFF_ENV) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_SCRATCH)/handoff_func.log 2>&1 \
	    || (tail -20 $(HANDOFF_SCRATCH)/handoff_func.log; exit 1)

# The 1.50 GHz functional mode and shift mode write their constraints alone.
$(HANDOFF_DIR)/$(DESIGN_NAME)_func_1500.sdc $(HANDOFF_DIR)/$(DESIGN_NAME)_shift.sdc: $(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: \
        $(FINAL_DEF) flow/handoff.tcl flow/settings/platform.tcl $(HANDOFF_CONSTRAINTS)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_SCRATCH)
	HANDOFF_MODE=$* $(HANDOFF_ENV) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_SCRATCH)/handoff_$*.log 2>&1 \
	    || (tail -20 $(HANDOFF_SCRATCH)/handoff_$*.log; exit 1)

# ============================================================================
# Layout and parasitics
# ============================================================================

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(FINAL_DIR)/$(DESIGN_NAME).gds
	@mkdir -p $(@D)
	cp $< $@

# The final stage writes the parasitics of every corner beside its DEF.
$(HANDOFF_SPEF): $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$(DESIGN_NAME)_$*.spef $@

# ============================================================================
# List
# ============================================================================

HANDOFF_LIST = $(DESIGN_NAME).gds:layout:all $(DESIGN_NAME).lef:abstract:all \
               $(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_$(corner).lib:liberty:$(corner)) \
               $(DESIGN_NAME).v:netlist:all $(DESIGN_NAME)_logic.v:netlist-logic:all \
               $(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_$(corner).spef:spef:$(corner)) \
               $(foreach mode,$(HANDOFF_MODES),$(DESIGN_NAME)_$(mode).sdc:sdc:$(mode)) \
               $(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_views_$(corner).sdc:sdc-views:$(corner))

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) flow/handoff.mk
	@{ printf '# %-26s %-14s %-6s %s\n' file view corner sha256; \
	   for entry in $(HANDOFF_LIST); do \
	       file=$${entry%%:*}; rest=$${entry#*:}; view=$${rest%%:*}; corner=$${rest#*:}; \
	       sum=$$(sha256sum $(HANDOFF_DIR)/$$file | cut -d' ' -f1) || exit 1; \
	       printf '%-28s %-14s %-6s %s\n' $$file $$view $$corner $$sum; \
	   done; } > $@.new
	mv $@.new $@

handoff: $(HANDOFF_DIR)/MANIFEST.txt

views: handoff

# ============================================================================
# Committed views
# ============================================================================

# The sign-off compares views/ with the build, so both carry the same header.
VIEWS_DIR = views$(subst _,/,$(OUTLINE_SUFFIX))

update-views: $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(VIEW_LIBS)
	@mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

# ============================================================================
# Views check
# ============================================================================

# Flat port timing, one session a corner, and each mode's constraints read
# in a plain timing session, then the comparison.
check-views: handoff tests/check_views.py tests/flat_ports.tcl tests/read_sdc.tcl
	@mkdir -p $(HANDOFF_SCRATCH)
	rm -f $(HANDOFF_SCRATCH)/flat_*.txt $(HANDOFF_SCRATCH)/read_sdc_*.log
	@for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner $(HANDOFF_ENV) FLAT_RESULT=$(HANDOFF_SCRATCH)/flat_$$corner.txt \
	        $(PNR_RUN) tests/flat_ports.tcl > $(HANDOFF_SCRATCH)/flat_$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF_SCRATCH)/flat_$$corner.log; exit 1; }; \
	done
	@for mode in $(HANDOFF_MODES); do \
	    HANDOFF_MODE=$$mode $(HANDOFF_ENV) $(STA_RUN) tests/read_sdc.tcl > $(HANDOFF_SCRATCH)/read_sdc_$$mode.log 2>&1 \
	        || { tail -20 $(HANDOFF_SCRATCH)/read_sdc_$$mode.log; exit 1; }; \
	done
	$(PYTHON) tests/check_views.py --handoff $(HANDOFF_DIR) --scratch $(HANDOFF_SCRATCH) --def $(FINAL_DEF)
