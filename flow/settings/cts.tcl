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
set clock_buffers       {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_max_skew      25
set clock_max_slew      60
set clock_cluster_size  24
set clock_cluster_span  20

# Macro clock pins and the buffer that hangs each on the register tree. A
# register file's two clock pins load 50 fF, which a BUFx4 drove at 80 ps
# of slew at TT.
set macro_clock_pins    {clk wclk rclk}
set macro_clock_buffer  BUFx12f_ASAP7_75t_L

# Each macro buffer hangs this many tree levels above the nearest leaf
# buffer. The macros' flat 50 ps hold time then meets an earlier clock, at
# the cost of setup into the macros, which has the most slack of any class.
set macro_clock_climb   2

# Buffer between a port and its logic
set port_buffer         BUFx4_ASAP7_75t_L

# ============================================================================
# Repair
# ============================================================================

set setup_margin        5
set hold_margin         4
set macro_hold_margin   20
set repair_utilization  80
