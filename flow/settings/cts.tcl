# ----------------------------------------------------------------------------
# cts.tcl    Clock tree and post-tree repair settings
# ----------------------------------------------------------------------------

# ============================================================================
# Corners
# ============================================================================

# Slow timing is that of the placement stages. The macros have a typical
# view only, which stands in at every corner.
set fast_libs           [concat [corner_libs FF] $macro_libs]
set typical_libs        [concat [corner_libs TT] $macro_libs]

# ============================================================================
# Tree
# ============================================================================

# Clock wires are estimated on M5 (19 ohm/um), where the tree is routed,
# and not at the platform's mean of 51 ohm/um.
set clock_wire_layer    M5
set clock_root_buffer   BUFx12f_ASAP7_75t_L

# The builder sizes each cell to the smallest that meets its slew aim, and
# the leaf buffers take most of the clock power. BUFx6f and BUFx5 fill the
# step between BUFx4 and BUFx8 at 70% and 63% of a BUFx8's internal energy.
# Built against the data paths at 666 ps, the tree upsized its leaves to
# BUFx8 and BUFx12f wherever setup was short (run 34: 533 BUFx8 and 174
# BUFx12 leaves against release 1.2's 525 BUFx4) and clock power rose to
# 10.57 mW. The tree is therefore built for slew and skew alone (the
# stage's tool hook sets that option), with leaves of BUFx8 down to BUFx4
# that drive up to 32 registers within 25 um: on run 34's placement that
# gave 659 leaves, 478 of them BUFx6f, 82 branch buffers against 188, and
# 20% less clock power by the estimate, at 59 ps of slew at SS, which
# routing took to 62 ps (run 36). An aim of 52 ps kept 547 BUFx6f leaves,
# at 49 ps on the placement and 0.1 mW more (Clock Power at 1.50 GHz,
# section 2). Setup then rests on the repair that follows.
set clock_buffers       {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_leaf_buffers  {BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_max_skew      25
set clock_max_slew      52
set clock_cluster_size  32
set clock_cluster_span  25

# Macro clock pins, the buffer chains that may hang each on the register
# tree, and the largest slew at SS that the choice may give. A register
# file's two clock pins load 50 fF, which a BUFx4 drove at 80 ps of slew at
# TT, so the buffer at the pins is never smaller than a BUFx12f. The ECO
# brings the larger ones down to the outline's cap (settings/eco.tcl).
set macro_clock_pins    {clk wclk rclk}
set macro_clock_chains  {
    {BUFx24_ASAP7_75t_L}
    {BUFx16f_ASAP7_75t_L}
    {BUFx12f_ASAP7_75t_L}
    {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    {BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    {BUFx3_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    {BUFx2_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    {BUFx6f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {BUFx3_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
}
set macro_clock_slew    50

# Trunk from the west pin to the core's centre, and the H-tree from there
# to the four quadrant taps
set clock_trunk_buffer  BUFx24_ASAP7_75t_L
set clock_h_buffer      BUFx16f_ASAP7_75t_L

# The macros' clock leads the registers' mean by this much at SS, so that
# their flat 50 ps hold time meets an earlier clock. Setup into the macros
# has the most slack of any path class. The earliest macro sets the low end
# of the register and macro spread at SS, and a lead of 20 ps keeps that
# spread near 41 ps, for about 80 more hold buffers at the macro pins than
# a lead of 26 ps (Clock Structure Trials, section 4).
set macro_clock_lead    20

# Buffer between a port and its logic. At 666 ps the output ports' paths
# (the clip flags) are the worst at SS, with 40 ps of hold slack at FF, so
# outputs take the SLVT twin, which is about 15 ps faster at SS. Inputs
# keep LVT, since their paths also need their delay for hold at FF.
set port_buffer         BUFx4_ASAP7_75t_L
set port_output_buffer  BUFx4_ASAP7_75t_SL

# Port registers clocked apart from the mean, by register name and shift in
# ps at SS. At 666 ps the registers that take the accepted-word logic of
# adc_valid and adc_iq met setup by 6.5 to 10.1 ps with 11.7 to 15.8 ps of
# hold slack at FF, and the clip flags' outputs by 4 ps with 17 ps of hold
# at FF behind them (runs 22 and 24), so the first are clocked later and the
# second earlier. The sign-off holds port registers within 5% of the period
# (33 ps) of the mean arrival.
set port_clock_shifts {
    {^(run_(control|lane0|lane1|output)|commit_(control|lane0|lane1)|expect_q)\$}  8
    {^adc_clip\[}                                                              -10
}

# The same accepted-word registers take the SLVT scan flop, whose setup at
# SS is 21.4 ps against 25.8 ps while its hold at FF is within 0.3 ps of the
# LVT flop's.
set port_slvt_registers {^(run_(control|lane0|lane1|output)|commit_(control|lane0|lane1)|expect_q)\$}
set port_slvt_flop      SDFHx1_ASAP7_75t_SL

# A leaf later than the registers' mean by more than this many ps at SS
# gets the slowest branch buffer on its way upsized, up to this many steps.
# The limit leaves the macro lead and 10 ps of routing within the 50 ps
# spread.
set clock_late_limit    20
set clock_late_steps    3

# Reach in um within which a spare flip-flop takes a register leaf
set spare_leaf_reach    10

# Farthest leaf in um that a spare flip-flop keeps when no register leaf is
# in reach: the span of a leaf's sinks that the spare check allows
set spare_leaf_limit    20

set port_clock_buffers  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# ============================================================================
# Repair
# ============================================================================

# The hold margin covers the estimate's error on placement wires against the
# final extraction, and the ECO's own margin (runs/hold_margins.rst).
set setup_margin        5
set hold_margin         11
set macro_hold_margin   20
set repair_utilization  80
