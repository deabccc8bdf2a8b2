# ----------------------------------------------------------------------------
# equiv.mk    Commands of the netlist checks
# ----------------------------------------------------------------------------

# ============================================================================
# Equivalence
# ============================================================================

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the resolved folder with its inputs in in/.
EQUIV_DIR           = $(shell realpath -m $(CHECK_DIR)/equiv)
EQUIV_FILES         = tools/eqcheck/reference.tcl tools/eqcheck/job.yaml

EQUIV_REFERENCE_RUN = EQUIV_DIR=$(EQUIV_DIR) EQUIV_HINTS=$(shell realpath -m $(EQUIV_HINTS)) \
                      EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) \
                      $(SYNTH) tools/eqcheck/reference.tcl
EQUIV_RUN           = cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml
EQUIV_VERDICT       = grep -h "Verdict\|diagnosis"

# ============================================================================
# Gate-level simulation
# ============================================================================

SIM_NETLIST_RUN     = $(SIM_RUN) -nospecify
