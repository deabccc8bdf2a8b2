# ----------------------------------------------------------------------------
# koel_rec_func_edges.sdc    Functional mode constraints of both speed grades
# ----------------------------------------------------------------------------

# The grade's file defines clk_core and its uncertainty, then sources this
# one: the ring clock, the port budgets, the scan ports and the crossing are
# the same at 1.40 and 1.50 GHz. The outside delays at the west and east
# edges are routes and a neighbour's input, which do not get faster with the
# clock, so they stay in picoseconds.

# ============================================================================
# Ring clock
# ============================================================================

create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold  8   [get_clocks clk_ring]

# Scan shift is off in functional timing.
set_case_analysis 0 [get_ports scan_en]

source constraints/koel_rec_common.sdc

# ============================================================================
# West edge, ADC back end (clk_core)
# ============================================================================

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

set adc_inputs  [get_ports {adc_valid adc_iq adc_sb0_data[*] adc_sb1_data[*]}]
set adc_outputs [get_ports {adc_clip[*]}]

set_input_delay  {*}$core_edge -max 465 $adc_inputs
set_input_delay  {*}$core_edge -min 0   $adc_inputs
set_output_delay {*}$core_edge -max 465 $adc_outputs
set_output_delay {*}$core_edge -min 0   $adc_outputs

# ============================================================================
# East edge, range processor (clk_core)
# ============================================================================

set rp_outputs [get_ports {rp_valid rp_i[*] rp_q[*]}]

set_output_delay {*}$core_edge -max 320 $rp_outputs
set_output_delay {*}$core_edge -min 0   $rp_outputs

# ============================================================================
# North edge, register ring (clk_ring)
# ============================================================================

set ring_edge [at_mean_arrival clk_ring]

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_edge -max 5000 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs
set_output_delay {*}$ring_edge -max 5000 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# ============================================================================
# South edge, scan chains
# ============================================================================

source constraints/koel_rec_scan.sdc

# ============================================================================
# Resets and crossing
# ============================================================================

source constraints/koel_rec_crossing.sdc
