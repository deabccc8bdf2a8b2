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

# ============================================================================
# Macro clock buffers
# ============================================================================

# The largest buffer at a macro's clock pins, in the channels between the
# macros, and the sizes above it (Release 1.1 Build Record, section 4)
set eco_macro_clock_cap       BUFx12f_ASAP7_75t_L
set eco_macro_clock_over_cap  {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

