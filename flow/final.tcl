# ----------------------------------------------------------------------------
# final.tcl    Final database, netlist, parasitics and reports
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/synth.tcl
source flow/settings/final.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners slow fast typical
foreach lib $slow_libs    { read_liberty -corner slow $lib }
foreach lib $fast_libs    { read_liberty -corner fast $lib }
foreach lib $typical_libs { read_liberty -corner typical $lib }
read_db $flow_dir/11_eco.odb
set ::clock_tree_built 1
read_sdc $timing_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

file mkdir $final_dir
set report_dir $flow_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# ============================================================================
# Database, netlist and constraints
# ============================================================================

write_db      $flow_dir/12_final.odb
write_def     $final_dir/$design.def
write_verilog $final_dir/$design.v
write_sdc     $final_dir/$design.sdc

# ============================================================================
# Parasitics
# ============================================================================

# ASAP7 has one set of extraction rules, so every corner gets the same
# parasitics under its own name.
extract_parasitics -ext_model_file $extraction_rules
foreach {name corner} $final_corners {
    write_spef $final_dir/${design}_$name.spef
}
foreach {name corner} $final_corners {
    read_spef -corner $corner $final_dir/${design}_$name.spef
}

# ============================================================================
# Timing by corner
# ============================================================================

proc corner_slack {corner side} {
    set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst [get_property [lindex [find_timing_paths -corner $corner -path_delay $side -sort_by_slack] 0] slack]
    set total 0.0
    foreach path $paths { set total [expr {$total + [get_property $path slack]}] }
    return [list $worst $total]
}

set failures {}
set summary [open $report_dir/final_summary.rpt w]
puts $summary [format "%-8s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach {name corner} $final_corners {
    lassign [corner_slack $corner max] setup_worst setup_total
    lassign [corner_slack $corner min] hold_worst hold_total
    puts $summary [format "%-8s %12.1f %12.1f %12.1f %12.1f" $name $setup_worst $setup_total $hold_worst $hold_total]
    if {$setup_worst < 0} { lappend failures "setup at $name" }
    if {$hold_worst < 0}  { lappend failures "hold at $name" }
    report_checks -corner $corner -path_delay max -group_path_count 10 > $report_dir/final_setup_$name.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 > $report_dir/final_hold_$name.rpt
}

# ============================================================================
# Clocks
# ============================================================================

# Registers on port paths, by clock pin
set port_registers {}
foreach cell [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] {
    lappend port_registers [get_full_name $cell]
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    lappend port_registers [get_full_name $cell]
}
set port_registers [lsort -unique $port_registers]

puts $summary ""
puts $summary [format "%-8s %-9s %8s %8s %8s %10s" corner clock latency spread "port off" "port bound"]
foreach clock {clk_core clk_ring} {
    set period [get_property [get_clocks $clock] period]
    set bound [expr {max($port_skew_share * $period, $port_skew_floor)}]
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set worst_port 0.0
        dict for {pin time} $pins {
            if {[get_full_name [$pin instance]] in $port_registers} {
                set worst_port [expr {max($worst_port, abs($time - $mean))}]
            }
        }
        set name [lindex $final_corners [expr {[lsearch $final_corners $corner] - 1}]]
        if {$worst_port > $bound} { lappend failures "port registers of $clock at $name" }
        puts $summary [format "%-8s %-9s %8.1f %8.1f %8.1f %10.1f" $name $clock $mean \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $worst_port $bound]
    }
}
# Slew is read at the worst corner loaded, which bounds the typical one.
set slew 0.0
foreach pin [get_pins -hierarchical -filter "is_register_clock == true"] {
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
}
puts $summary [format "clock pin slew, worst corner %.1f ps, limit at TT %.0f ps" $slew $clock_slew_limit]
if {$slew > $clock_slew_limit} { lappend failures "clock pin slew" }
foreach {name corner} $final_corners {
    report_clock_skew -corner $corner > $report_dir/final_skew_$name.rpt
    report_clock_latency -corner $corner > $report_dir/final_latency_$name.rpt
}

# ============================================================================
# Routing
# ============================================================================

detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set report [open $report_dir/final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts $summary ""
puts $summary "router violations $violations"
if {$violations > 0} { lappend failures "router violations" }
set antenna_violations [check_antennas -report_file $report_dir/final_antenna.rpt]
puts $summary "antenna violations $antenna_violations"
if {$antenna_violations > 0} { lappend failures "antenna violations" }

# ============================================================================
# Stall, broadcast and design rules
# ============================================================================

set path_prefix final
source flow/settings/reports.tcl
source flow/stall_broadcast.tcl

report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.rpt
set design_rule_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts $summary [format "design rule violations %d" $design_rule_violations]
if {$design_rule_violations > 0} { lappend failures "design rules" }

# ============================================================================
# Cells
# ============================================================================

set cells 0
set slvt 0
set area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}] }
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts $summary ""
puts $summary [format "cells %d, area %.1f um2, SLVT %d (%.1f%%), cap %.0f%%" $cells $area $slvt \
    [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_share_max}]]
if {double($slvt) / $cells > $slvt_share_max} { lappend failures "SLVT share" }
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $summary [format "utilization %.1f%% of the core in cells and macros" [expr {100 * ($area + $macro_area) / $core_area}]]
puts $summary ""
puts $summary "final checks: [llength $failures] failed $failures"
close $summary
puts [read [open $report_dir/final_summary.rpt]]
if {[llength $failures]} { exit 1 }
