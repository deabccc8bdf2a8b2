# ----------------------------------------------------------------------------
# checks.mk    Equivalence and scan shift checks of a netlist
# ----------------------------------------------------------------------------

include tools/equiv.mk

.PHONY: equiv scan-shift

CHECK_DIR     ?= $(BUILD)/checks
CHECK_DB      ?= $(FLOW_DIR)/7_placed.odb
CHECK_NETLIST ?= $(CHECK_DIR)/netlist/koel_rec.v

# ============================================================================
# Netlist
# ============================================================================

$(CHECK_DIR)/netlist/koel_rec.v: $(CHECK_DB) tests/write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DB=$(CHECK_DB) CHECK_NETLIST=$@ $(PNR_RUN) tests/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || (tail -20 $(@D)/write_netlist.log; exit 1)

# ============================================================================
# Equivalence
# ============================================================================

EQUIV_HINTS   ?= $(FLOW_DIR)/synth/stages
EQUIV_BUDGET  ?= 1800
EQUIV_THREADS ?= 4

# scan_out is left out of both designs, since only the stitch drives it.
equiv: $(CHECK_NETLIST) $(RTL_FILES) $(EQUIV_FILES)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REFERENCE_RUN) > $(EQUIV_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/reference.log; exit 1)
	$(PYTHON) tests/drop_port.py $(CHECK_NETLIST) koel_rec scan_out $(EQUIV_DIR)/in/koel_rec.v
	$(EQUIV_RUN) > $(EQUIV_DIR)/run.log 2>&1; status=$$?; $(EQUIV_VERDICT) $(EQUIV_DIR)/run.log; exit $$status

# ============================================================================
# Scan shift
# ============================================================================

SCAN_DIR    = $(CHECK_DIR)/scan_shift
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS = $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v \
              $(CURDIR)/tests/models/fakeram7_256x32.sv $(CURDIR)/tests/models/fakeregfile_128x64.sv

# The kit has models of its RVT cells only. LVT and SLVT cells have the same
# functions, so the simulated copy names their RVT twins.
scan-shift: $(CHECK_NETLIST) tests/scan_shift/trace_chains.py tests/scan_shift/scan_shift_tb.sv
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	$(PYTHON) tests/scan_shift/trace_chains.py $(CHECK_NETLIST) $(SCAN_DIR)/chains.txt
	sed -E 's/_ASAP7_75t_S?L /_ASAP7_75t_R /' $(CHECK_NETLIST) > $(SCAN_DIR)/koel_rec.v
	cd $(SCAN_DIR) && $(SIM_NETLIST_RUN) $(CURDIR)/tests/scan_shift/scan_shift_tb.sv koel_rec.v $(SCAN_MODELS) \
	    --top scan_shift_tb +chains=chains.txt
