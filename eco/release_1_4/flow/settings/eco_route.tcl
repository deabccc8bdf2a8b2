# ----------------------------------------------------------------------------
# eco_route.tcl    Routing settings of the metal-only ECO
# ----------------------------------------------------------------------------

# ============================================================================
# Layers
# ============================================================================

# New wiring stays below the M5 to M6 vias, which the change must not touch.
set eco_routing_layers         {M2 M5}

# ============================================================================
# Global route
# ============================================================================

set eco_layer_adjustments      {M2 0.25 M3 0.25 M4 0.25 M5 0.25}
set eco_congestion_iterations  50

# ============================================================================
# Detailed route
# ============================================================================

set eco_route_iterations       64
set eco_thread_count           4
