# ----------------------------------------------------------------------------
# koel_rec_shift.sdc    Scan shift mode constraints of koel_rec
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold  8   [get_clocks clk_core]

create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold  8   [get_clocks clk_ring]

source constraints/koel_rec_common.sdc

# ============================================================================
# Functional ports
# ============================================================================

# The tester holds the functional inputs while it shifts, and the outputs
# are not strobed, so they get the scan budget of 30% of the shift period.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]

set core_inputs  [get_ports {adc_valid adc_iq adc_sb0_data[*] adc_sb1_data[*]}]
set core_outputs [get_ports {adc_clip[*] rp_valid rp_i[*] rp_q[*]}]
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$core_edge -max 3000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs
set_input_delay  {*}$ring_edge -max 3000 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs
set_output_delay {*}$ring_edge -max 3000 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# ============================================================================
# South edge, scan chains
# ============================================================================

source constraints/koel_rec_scan.sdc

# The enable is timed here rather than held, so that its change between the
# last shift and the capture edge is checked at every select pin and clock
# gate. The tester drives it with the core's scan clock, which shifts 16 of
# the 17 chains, and the ring flops see it through the same launch.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_edge -max $core_scan_budget $scan_enable
set_input_delay {*}$core_edge -min 0 $scan_enable

# ============================================================================
# Resets and crossing
# ============================================================================

source constraints/koel_rec_crossing.sdc
