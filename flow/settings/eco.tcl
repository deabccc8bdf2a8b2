# ----------------------------------------------------------------------------
# eco.tcl    Timing ECO settings on the routed block
# ----------------------------------------------------------------------------

# ============================================================================
# Margins on extracted wires
# ============================================================================

# Setup is repaired to 30 ps at SS, the release's aim at sign-off.
set eco_hold_margin     3
set eco_setup_margin    30

# ============================================================================
# Rounds
# ============================================================================

# The first round takes out spare hold buffers and repairs, the others
# run only while something fails on the new wires.
set eco_rounds          3
