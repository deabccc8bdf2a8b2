# ----------------------------------------------------------------------------
# detail_route.tcl    Detailed routing and fill of koel_rec
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $flow_dir/9_global_route.odb
set ::clock_tree_built 1
read_sdc $timing_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay -min 0 {*}[at_mean_arrival clk_core] [get_ports scan_en]
source $platform_dir/setRC.tcl

set report_dir $flow_dir/reports
file mkdir $report_dir

# ============================================================================
# Route
# ============================================================================

detailed_route \
    -bottom_routing_layer [lindex $routing_layers 0] \
    -top_routing_layer [lindex $routing_layers 1] \
    -droute_end_iter $detail_route_iterations \
    -output_drc $report_dir/detail_route_drc.rpt \
    -verbose 1

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
check_placement -verbose
global_connect

# ============================================================================
# Checks
# ============================================================================

check_antennas -report_file $report_dir/antenna.rpt
detailed_route -check_only -output_drc $report_dir/routed_drc.rpt
set report [open $report_dir/routed_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "routed: $violations router violations"
run_hook detail_route

write_db $flow_dir/10_routed.odb
