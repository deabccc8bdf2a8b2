# ----------------------------------------------------------------------------
# koel_rec_scan.sdc    Scan port budgets, sourced by every mode
# ----------------------------------------------------------------------------

# Chains 0 to 15 shift on clk_core and chain 16 on clk_ring. Every scan port
# gets 30% of its clock's period in each mode. In the functional mode this
# only keeps scan_out timed, since its last flop still toggles there.
set core_scan_budget [expr {0.3 * [get_property [get_clocks clk_core] period]}]
set ring_scan_budget [expr {0.3 * [get_property [get_clocks clk_ring] period]}]

set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_scan_input  [get_ports {scan_in[16]}]
set ring_scan_output [get_ports {scan_out[16]}]

set_input_delay  {*}$core_edge -max $core_scan_budget $core_scan_inputs
set_input_delay  {*}$core_edge -min 0                 $core_scan_inputs
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0                 $core_scan_outputs
set_input_delay  {*}$ring_edge -max $ring_scan_budget $ring_scan_input
set_input_delay  {*}$ring_edge -min 0                 $ring_scan_input
set_output_delay {*}$ring_edge -max $ring_scan_budget $ring_scan_output
set_output_delay {*}$ring_edge -min 0                 $ring_scan_output
