# ----------------------------------------------------------------------------
# route.tcl    Global and detailed routing settings
# ----------------------------------------------------------------------------

# ============================================================================
# Global route
# ============================================================================

# Share of each layer's tracks held back from global routing
set layer_adjustments     {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set congestion_iterations 100

# Hold margin of the repair on global routes (runs/hold_margins.rst)
set global_route_hold_margin 9

# Strip of a macro's pin edge, from the pins' inner end to where its M4
# obstruction begins, in um
set macro_pin_strip       {0.024 0.100}

# ============================================================================
# Detailed route
# ============================================================================

set detail_route_iterations 64
set antenna_iterations      3
set fill_cells              {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                             FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# ============================================================================
# Extraction
# ============================================================================

set extraction_rules        $platform_dir/rcx_patterns.rules
