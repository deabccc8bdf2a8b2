# ----------------------------------------------------------------------------
# floorplan.tcl    Outline, macro and pin settings
# ----------------------------------------------------------------------------

# Outline: 1.6 to 1, long side west to east. The outline's own settings
# give the rule that sizes it and freeze the result: core_width and
# core_height, once set, are used, and empty means derive them.
set core_aspect      1.6
set core_margin      2.16

# Macro band, as shares of the core width from the west edge
set macro_band       {0.36 0.68}
set hold_buffers_per_input 5
set channel_density  0.5
set channel_escape   2.0
set macro_halo       {1.08 1.08}

# Pins as release 1.2 placed them: outline, pins and macros written from
# its routed database by flow/pins_start.py
set pin_start        signoff/release_1_2_pins.def

# Least distance between two pins of an edge placed by share, in tracks of
# their layer, as release 1.2 spaced its densest pins
set pin_spacing_tracks 2
