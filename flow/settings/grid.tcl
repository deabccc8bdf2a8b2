# ----------------------------------------------------------------------------
# grid.tcl    Power grid settings
# ----------------------------------------------------------------------------

set grid_rail_width   0.018
set grid_m5_width     0.120
set grid_m5_pitch     4.320
set grid_m6_width     0.288
set grid_m6_pitch     8.640
set grid_m7_width     0.544
set grid_m7_pitch     10.800
set grid_m8_width     1.600
set grid_m8_pitch     21.600
set grid_m9_width     1.600
set grid_m9_pitch     21.600

# Over the macros
set macro_m5_width    0.216
set macro_m5_pitch    1.080
set macro_m7_width    0.544
set macro_m7_pitch    2.160

# Fits four pairs of M7 straps across the 8.36 um width of every macro
set macro_m7_offset   0.300

# M8 feed straps of a net to the macros that no M9 strap of it crosses:
# the core M8 width, and the space kept to every other M8 strap
set feed_strap_width     1.600
set feed_strap_clearance 1.000
