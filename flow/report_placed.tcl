# ----------------------------------------------------------------------------
# report_placed.tcl    Timing of the placed koel_rec at SS
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/reports.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $flow_dir/7_placed.odb
read_sdc $timing_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set report_dir $flow_dir/reports
file mkdir $report_dir

# ============================================================================
# Whole design
# ============================================================================

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/placed_setup.rpt
report_checks -path_delay min -group_path_count 20 > $report_dir/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_drv.rpt

set summary [open $report_dir/placed_summary.rpt w]
puts $summary [format "setup WNS  %10.1f ps" [sta::worst_slack -max]]
puts $summary [format "setup TNS  %10.1f ps" [sta::total_negative_slack -max]]
puts $summary [format "hold WNS   %10.1f ps" [sta::worst_slack -min]]
puts $summary [format "design rule violations: slew %d, capacitance %d, fanout %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# Cells and macros over the core, taps and end caps aside
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set used  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $summary [format "utilization %.1f%% of the core in cells and macros" [expr {100 * $used / $core_area}]]

# ============================================================================
# Stall and broadcast paths
# ============================================================================

set path_prefix placed
source flow/stall_broadcast.tcl

close $summary
puts [read [open $report_dir/placed_summary.rpt]]
