# ----------------------------------------------------------------------------
# eco_route.tcl    Scratch routing of a metal-only ECO
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/eco_route.tcl
set thread_count $eco_thread_count
if {[info exists ::env(FLOW_THREADS)]} { set thread_count $::env(FLOW_THREADS) }
set_thread_count $thread_count

set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

proc count_violations {file} {
    set report [open $file]
    set count [regexp -all -line {^violation type:} [read $report]]
    close $report
    return $count
}

# ============================================================================
# Check of a spliced DEF
# ============================================================================

# With ECO_CHECK_DEF set, the session only checks the spliced layout, where
# every net is whole again.
if {[info exists ::env(ECO_CHECK_DEF)]} {
    read_def $::env(ECO_CHECK_DEF)
    check_antennas -report_file $report_dir/eco_final_antenna.rpt
    detailed_route -check_only -output_drc $report_dir/eco_final_drc.rpt
    set count [count_violations $report_dir/eco_final_drc.rpt]
    puts "eco check: $count router violations"
    if {$count > 0} { error "eco check: $count router violations in the spliced layout" }
    exit
}

# ============================================================================
# Route
# ============================================================================

read_def $::env(ECO_SCRATCH_DEF)

set started [clock seconds]
set_routing_layers -signal [join $eco_routing_layers -]
foreach {layer adjustment} $eco_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Every other net stands as special wiring, which global routing counts as
# blockage, so the few new nets may see overflow that detailed routing
# resolves.
global_route -congestion_iterations $eco_congestion_iterations -allow_congestion \
    -congestion_report_file $report_dir/eco_congestion.rpt -verbose

detailed_route \
    -bottom_routing_layer [lindex $eco_routing_layers 0] \
    -top_routing_layer [lindex $eco_routing_layers 1] \
    -droute_end_iter $eco_route_iterations \
    -output_drc $report_dir/eco_route_drc.rpt \
    -verbose 1

# ============================================================================
# Checks
# ============================================================================

# A tap's scratch net and the kept wiring of its net are two nets here, so
# shorts and spacing between them are reported although the splice makes
# them one. The check of the spliced DEF is the one that counts.
check_antennas -report_file $report_dir/eco_antenna.rpt
detailed_route -check_only -output_drc $report_dir/eco_routed_drc.rpt
puts "eco route: [count_violations $report_dir/eco_routed_drc.rpt] router violations in\
    [expr {[clock seconds] - $started}] s"

write_def $::env(ECO_ROUTED_DEF)
