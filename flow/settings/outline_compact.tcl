# ----------------------------------------------------------------------------
# outline_compact.tcl    Compact outline within 24,000 um2 of die
# ----------------------------------------------------------------------------

# The compact layout closes at the 1.40 GHz grade alone.
set timing_sdc       constraints/koel_rec_func.sdc

# ============================================================================
# Outline
# ============================================================================

# The largest core of 1.6 to 1 on the row pair and site grid whose die
# stays within the limit: 220 row pairs by 3,520 sites, a die of
# 194.40 x 123.12 um (23,934.5 um2). The utilization follows from it.
set core_utilization {}
set die_area_max     24000
set core_width       190.080
set core_height      118.800

# Each pin keeps its side, order and share of its edge from the start, and
# is set on its layer's tracks.
set pin_placement    share

# ============================================================================
# Power grid
# ============================================================================

# 11 M8 and 18 M9 straps fit the core at the standard's pitches. M8 starts
# with VDD, so VDD keeps its six and VSS has five. M9 keeps nine of VDD and
# has nine of VSS.
set grid_m8_offset   5.4
set grid_m8_first    POWER
set grid_m9_offset   5.4
set grid_m9_first    GROUND

# ============================================================================
# Placement
# ============================================================================

# The placer's least feasible density is 0.73 here against 0.64 on the
# standard, so the target is raised to keep about the same step above it.
set place_density    0.80

# ============================================================================
# Clock tree
# ============================================================================

# Lane 0's second history memory found no feed nearer its aim than 11 ps
# early, and at SS it ended 28 ps below the mean and 16 ps below the
# earliest register, which set the 52.2 ps spread of run C1. A macro may
# come at most 5 ps ahead of its aim while a later feed allows it.
set macro_clock_early  5

# The builder's buffers ahead of single taps stay, since they balance the
# quadrants: taken out, the compact's spread at SS rose from 44.0 to
# 55.8 ps, and at 714 ps the port paths need no lower insertion delay.
set clock_tap_buffers_out 0

# Hold margin of the paths from the ADC inputs in the ECO: the port
# margin, since at 714 ps their setup has room. With 5 ps an ADC input's
# hold at FF ended at +1.9 ps in the final stage.
set eco_adc_hold_margin 10

# Hold margin of register paths in the ECO. The sign-off read the compact's
# worst register path at FF (u_regs' staged ki to active ki, between two
# gates on different taps) at +2.7 ps where the final stage read +5.8 ps
# (run C7), below the 3 ps aim, so the compact's margin is 1.5 ps above
# the standard's 6.5 ps.
set eco_register_hold_margin 8

# Setup at SS below which the ECO slows a port register group's leaf: the
# 30 ps aim at 714 ps and 3 ps for the sign-off's reading against the ECO's.
# With the standard's 13 ps the accepted-word registers ended at +24.2 ps
# in the final stage (run C10).
set eco_port_setup_aim 33

# Setup margin of the ECO's repair at SS. The aim is +30 ps in the final
# stage at 714 ps, and the repair ends up to 0.4 ps short of its margin on
# register paths (C13 +29.6 ps, C14 +29.7 ps with a margin of 30 ps), so the
# margin stands 2 ps above the aim.
set eco_setup_margin 32

# Largest buffer at a macro's clock pins in the ECO (flow/settings/eco.tcl)
set eco_macro_clock_cap BUFx12f_ASAP7_75t_L
