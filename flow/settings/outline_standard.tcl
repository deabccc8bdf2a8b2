# ----------------------------------------------------------------------------
# outline_standard.tcl    Standard outline, release 1.2's die and pins
# ----------------------------------------------------------------------------

# The layout closes at 1.50 GHz and is signed off at both grades.
set timing_sdc       constraints/koel_rec_func_1500.sdc

# ============================================================================
# Outline
# ============================================================================

# 63% of the core taken by cells (scan flops counted) and macros at the
# first placement. The core is release 1.2's, which the top takes.
set core_utilization 0.63
set die_area_max     26985
set core_width       202.176
set core_height      126.360

# Every pin where release 1.2 placed it
set pin_placement    absolute

# ============================================================================
# Power grid
# ============================================================================

# Offset of the first strap from the core edge, and its net. Six M8 straps
# of each net and ten M9 straps of VSS against nine of VDD, as release 1.2.
set grid_m8_offset   5.4
set grid_m8_first    GROUND
set grid_m9_offset   5.4
set grid_m9_first    GROUND

# ============================================================================
# Placement
# ============================================================================

set place_density    0.70

# ============================================================================
# Clock tree
# ============================================================================

# No bound on how early a macro's clock may come against its aim
# (flow/clock_tree.tcl)
set macro_clock_early  {}

# The builder's buffers ahead of single taps are taken out. They delayed
# three quadrants by 23 to 35 ps, the port registers' among them, and with
# them the accepted-word registers' setup at SS was +4.4 ps at 666 ps,
# against +13.3 ps without (runs 49 and 50). The clock spread that this
# costs is a target left open (Release 1.5 Build Record).
set clock_tap_buffers_out 1

# Hold margin of the paths from the ADC inputs in the ECO. The port
# margin of 10 ps kept hold buffers on the ADC inputs that cost the
# accepted-word registers their setup at 666 ps, so they take 5 ps, and
# the sign-off's own hold figure at FF is judged against the 3 ps aim.
set eco_adc_hold_margin 5

# Hold margin of register paths in the ECO (flow/settings/eco.tcl)
set eco_register_hold_margin 6.5

# Setup at SS below which the ECO slows a port register group's leaf: the
# 10 ps aim at 666 ps and 3 ps for the sign-off's reading against the ECO's
set eco_port_setup_aim 13

# Setup margin of the ECO's repair at SS (flow/settings/eco.tcl)
set eco_setup_margin 30

# Largest buffer at a macro's clock pins in the ECO. At 666 ps the worst
# static drop on VDD, 2.62% (run 63), stood at the BUFx12f of lane 0's
# first alignment memory, where the channel between the alignment memories
# meets the north edge, with two more macro clock buffers and a delay
# buffer beside it. A BUFx10 draws less there, where a BUFx8 left 67 ps of
# slew at an alignment memory's two clock pins against the 60 ps limit.
set eco_macro_clock_cap BUFx10_ASAP7_75t_L
