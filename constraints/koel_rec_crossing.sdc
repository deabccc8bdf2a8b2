# ----------------------------------------------------------------------------
# koel_rec_crossing.sdc    Reset inputs and the ring to core crossing
# ----------------------------------------------------------------------------

# ============================================================================
# Asynchronous resets
# ============================================================================

# Both resets are asynchronous at the pins and enter a two-flop synchronizer,
# so only a bound of one period of their own clock applies, and no hold check.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# ============================================================================
# Ring and core handshake
# ============================================================================

# clk_ring and clk_core are asynchronous. Every path between them ends on a
# synchronizer or on a hold register that the synchronized handshake
# qualifies, so it gets a bound of one clk_core period for skew between bits,
# and no hold check.
set ring_to_core_from [get_clocks clk_ring]
set ring_to_core_to   [get_clocks clk_core]
set core_to_ring_from [get_clocks clk_core]
set core_to_ring_to   [get_clocks clk_ring]

set_max_delay 714 -ignore_clock_latency -from $ring_to_core_from -to $ring_to_core_to
set_false_path -hold -from $ring_to_core_from -to $ring_to_core_to

set_max_delay 714 -ignore_clock_latency -from $core_to_ring_from -to $core_to_ring_to
set_false_path -hold -from $core_to_ring_from -to $core_to_ring_to
