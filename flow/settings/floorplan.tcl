# ----------------------------------------------------------------------------
# floorplan.tcl    Outline, macro and pin settings
# ----------------------------------------------------------------------------

# Outline: 1.6 to 1, long side west to east, 63% of the core taken by cells
# (with scan flops) and macros at the first placement. core_width and
# core_height freeze the outline once set; empty means derive it.
set core_utilization 0.63
set core_aspect      1.6
set core_width       {}
set core_height      {}
set core_margin      2.16

# Macro band, as shares of the core width from the west edge
set macro_band       {0.36 0.68}
set hold_buffers_per_input 5
set channel_density  0.5
set channel_escape   2.0
set macro_halo       {1.08 1.08}

# Pin sides, by query
set pin_layer_horizontal M4
set pin_layer_vertical   M5
