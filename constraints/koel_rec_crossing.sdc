# ----------------------------------------------------------------------------
# koel_rec_crossing.sdc    Reset inputs and the ring to core crossing
# ----------------------------------------------------------------------------

# Each bound is one period of the capturing clock in the mode that sources
# this file: 714 ps in the 1.40 GHz functional mode, 666 ps in the 1.50 GHz
# one and 10 ns in shift mode.
set core_period [get_property [get_clocks clk_core] period]
set ring_period [get_property [get_clocks clk_ring] period]

# ============================================================================
# Asynchronous resets
# ============================================================================

# rst_core_n is asynchronous and enters a two-flop synchronizer on clk_core,
# so it is bounded to one clk_core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer resolves any arrival, so the pin has no hold check.
set_false_path -hold -from [get_ports rst_core_n]

# rst_ring_n is asynchronous and enters a two-flop synchronizer on clk_ring,
# so it is bounded to one clk_ring period.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports rst_ring_n]
# The synchronizer resolves any arrival, so the pin has no hold check.
set_false_path -hold -from [get_ports rst_ring_n]

# ============================================================================
# Ring and core handshake
# ============================================================================

# Ring to core: the request toggle and the ring's in-reset flag enter
# two-flop synchronizers on clk_core. One clk_core period bounds them.
set request_sync   [get_cells -hierarchical u_handshake/u_request_sync/stage1*]
set ring_flag_sync [get_cells -hierarchical u_handshake/u_ring_reset_sync/stage1*]
set request_launch   [get_cells -hierarchical {u_handshake/request* u_handshake/ring_in_reset*}]
set_max_delay $core_period -ignore_clock_latency -from [get_cells -hierarchical u_handshake/request*] -to $request_sync
set_max_delay $core_period -ignore_clock_latency -from [get_cells -hierarchical u_handshake/ring_in_reset*] -to $ring_flag_sync
# Synchronizer inputs from clk_ring are asynchronous to their clock, so they
# have no hold check. The scan path into the same flops stays timed.
set_false_path -hold -from $request_launch -to [list $request_sync $ring_flag_sync]

# Ring to core: address and write data are held on clk_ring from before the
# request toggles until the acknowledge returns, and clk_core takes them two
# cycles after its synchronizer sees the request. One clk_core period bounds
# the skew between their bits.
set ring_hold [get_cells -hierarchical {u_handshake/hold_write* u_handshake/hold_address* u_handshake/hold_write_data*}]
set core_take [get_cells -hierarchical {u_handshake/bus_write* u_handshake/bus_address* u_handshake/bus_write_data*}]
set_max_delay $core_period -ignore_clock_latency -from $ring_hold -to $core_take
# The held data is stable for two clk_core cycles before it is taken, so the
# hold check has no meaning. The bench asserts that no held word changes while
# a request is in flight: hold_write_stable, hold_address_stable and
# hold_write_data_stable in the checker module koel_rec_hold_checker.
set_false_path -hold -from $ring_hold -to $core_take

# Core to ring: the acknowledge and the core's in-reset flag enter
# two-flop synchronizers on clk_ring, bounded like the request.
set acknowledge_sync [get_cells -hierarchical u_handshake/u_acknowledge_sync/stage1*]
set core_flag_sync   [get_cells -hierarchical u_handshake/u_core_reset_sync/stage1*]
set acknowledge_launch [get_cells -hierarchical {u_handshake/acknowledge* u_handshake/core_in_reset*}]
set_max_delay $core_period -ignore_clock_latency -from [get_cells -hierarchical u_handshake/acknowledge*] -to $acknowledge_sync
set_max_delay $core_period -ignore_clock_latency -from [get_cells -hierarchical u_handshake/core_in_reset*] -to $core_flag_sync
# Synchronizer inputs from clk_core are asynchronous to their clock, so they
# have no hold check. The scan path into the same flops stays timed.
set_false_path -hold -from $acknowledge_launch -to [list $acknowledge_sync $core_flag_sync]

# Core to ring: status and read data are held on clk_core until the
# acknowledge falls, and clk_ring takes them after its synchronizer sees the
# acknowledge. The same bound holds their skew.
set core_hold   [get_cells -hierarchical {u_handshake/core_hold_status* u_handshake/core_hold_data*}]
set ring_take   [get_cells -hierarchical {u_handshake/answer_status* u_handshake/answer_data*}]
set_max_delay $core_period -ignore_clock_latency -from $core_hold -to $ring_take
# The held data is stable for two clk_ring cycles before it is taken, so the
# hold check has no meaning. The bench asserts that no held word changes while
# an acknowledge is in flight: core_hold_status_stable and
# core_hold_data_stable in the checker module koel_rec_hold_checker.
set_false_path -hold -from $core_hold -to $ring_take
