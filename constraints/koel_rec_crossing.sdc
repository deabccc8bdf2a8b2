# ----------------------------------------------------------------------------
# koel_rec_crossing.sdc    Reset inputs and the ring to core crossing
# ----------------------------------------------------------------------------

# ============================================================================
# Asynchronous resets
# ============================================================================

# rst_core_n is asynchronous and enters a two-flop synchronizer on clk_core,
# so it is bounded to one clk_core period.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer resolves any arrival, so the pin has no hold check.
set_false_path -hold -from [get_ports rst_core_n]

# rst_ring_n is asynchronous and enters a two-flop synchronizer on clk_ring,
# so it is bounded to one clk_ring period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]
# The synchronizer resolves any arrival, so the pin has no hold check.
set_false_path -hold -from [get_ports rst_ring_n]

# ============================================================================
# Ring and core handshake
# ============================================================================

# The handshake's hold registers and synchronizers, by clock until their
# register lists are filled in.
set ring_to_core_from [get_clocks clk_ring]
set ring_to_core_to   [get_clocks clk_core]
set core_to_ring_from [get_clocks clk_core]
set core_to_ring_to   [get_clocks clk_ring]

# Request, address and write data reach clk_core through a two-flop
# synchronizer or a hold register that it qualifies. One clk_core period
# bounds the skew between their bits.
set_max_delay 714 -ignore_clock_latency -from $ring_to_core_from -to $ring_to_core_to
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from $ring_to_core_from -to $ring_to_core_to

# Acknowledge and read data return to clk_ring the same way, with the same
# bound of one clk_core period.
set_max_delay 714 -ignore_clock_latency -from $core_to_ring_from -to $core_to_ring_to
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from $core_to_ring_from -to $core_to_ring_to
