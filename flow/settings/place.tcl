# ----------------------------------------------------------------------------
# place.tcl    Placement settings
# ----------------------------------------------------------------------------

set place_density    0.70
set routing_layers   {M2 M7}
set clock_layers     {M4 M7}
