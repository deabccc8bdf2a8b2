# ----------------------------------------------------------------------------
# scan.tcl    Scan swap and chain settings
# ----------------------------------------------------------------------------

set scan_core_chains 16
set scan_ring_chains 1
set scan_core_span   0.94
set scan_strip_width 8.0
set scan_flop_map    {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
