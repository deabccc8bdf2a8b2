# ----------------------------------------------------------------------------
# backend.mk    Clock tree, routing, ECO and hand-off stages
# ----------------------------------------------------------------------------

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
FINAL_DIR    = $(FLOW_DIR)/final
DESIGN_NAME  = koel_rec

.PHONY: cts global_route route eco final gds views picture

# The machine is shared, and the router's results follow its thread count,
# so the back-end stages run on a fixed count of their own. The stage macro
# expands the thread option when it is called, and the stage scripts read
# the exported count, so both are set for these stages alone. The count is
# private, or placement stages rebuilt on the way would inherit it.
BACKEND_THREADS ?= 6
BACKEND_RESULTS  = 8_cts.odb 9_global_route.odb 10_routed.odb 11_eco.odb final/$(DESIGN_NAME).def
PLACE_THREADS   := $(FLOW_THREADS)
FLOW_THREADS    := $(BACKEND_THREADS)

$(addprefix $(FLOW_DIR)/,$(BACKEND_RESULTS)): private FLOW_THREADS = $(BACKEND_THREADS)

# ============================================================================
# Stages
# ============================================================================

$(eval $(call flow_stage,cts,flow/cts.tcl flow/clock_tree.tcl $(CONSTRAINTS),$(FLOW_DIR)/7_placed.odb,8_cts.odb,place cts))
$(eval $(call flow_stage,global_route,flow/global_route.tcl $(CONSTRAINTS),$(FLOW_DIR)/8_cts.odb,9_global_route.odb,place cts route))
$(eval $(call flow_stage,detail_route,flow/detail_route.tcl $(CONSTRAINTS),$(FLOW_DIR)/9_global_route.odb,10_routed.odb,place cts route))
$(eval $(call flow_stage,eco,flow/eco.tcl $(CONSTRAINTS),$(FLOW_DIR)/10_routed.odb,11_eco.odb,place cts route eco))
$(eval $(call flow_stage,final,flow/final.tcl flow/stall_broadcast.tcl $(CONSTRAINTS),$(FLOW_DIR)/11_eco.odb,final/$(DESIGN_NAME).def,place cts route synth final reports))

cts:          $(FLOW_DIR)/8_cts.odb
global_route: $(FLOW_DIR)/9_global_route.odb
route:        $(FLOW_DIR)/10_routed.odb
eco:          $(FLOW_DIR)/11_eco.odb
final:        $(FINAL_DIR)/$(DESIGN_NAME).def

FLOW_THREADS := $(PLACE_THREADS)

# ============================================================================
# GDS
# ============================================================================

# The memories have no layout in the platform and stay empty cells.
GDS_CELLS = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

$(FINAL_DIR)/klayout.lyt: $(FINAL_DIR)/$(DESIGN_NAME).def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	    --lef-files $(GDS_LEFS) --reference-dir $(FINAL_DIR)

$(FINAL_DIR)/$(DESIGN_NAME).gds: $(FINAL_DIR)/$(DESIGN_NAME).def $(FINAL_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	    -rd in_def=$(abspath $<) -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	    -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(FINAL_DIR)/klayout.lyt) -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)

gds: $(FINAL_DIR)/$(DESIGN_NAME).gds

# ============================================================================
# Picture
# ============================================================================

# The router draws no picture, so the open tool draws it from the final DEF.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

$(FINAL_DIR)/layout.png: $(FINAL_DIR)/$(DESIGN_NAME).def flow/picture.tcl flow/settings/final.tcl
	$(PICTURE_RUN) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || (tail -20 $(LOGS)/picture.log; exit 1)

picture: $(FINAL_DIR)/layout.png
	cp $< doc/layout$(OUTLINE_SUFFIX).png
