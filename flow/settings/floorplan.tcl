# ----------------------------------------------------------------------------
# floorplan.tcl    Outline, macro and pin settings
# ----------------------------------------------------------------------------

# Outline: 1.6 to 1, long side west to east, 63% of the core taken by cells
# (with scan flops) and macros at the first placement. core_width and
# core_height freeze the outline once set; empty means derive it. The core
# is release 1.2's (die 206.496 x 130.680 um), which the top takes.
set core_utilization 0.63
set core_aspect      1.6
set core_width       202.176
set core_height      126.360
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
