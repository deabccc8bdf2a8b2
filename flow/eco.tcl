# ----------------------------------------------------------------------------
# eco.tcl    Timing ECO on the routed koel_rec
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
read_db $flow_dir/10_routed.odb
set ::clock_tree_built 1
read_sdc $timing_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay -min 0 {*}[at_mean_arrival clk_core] [get_ports scan_en]
set macro_cells [get_cells -hierarchical -filter "ref_name =~ fake*"]
set_clock_uncertainty -hold [expr {8 + $macro_hold_margin}] [get_pins -of_objects $macro_cells -filter "lib_pin_name =~ *clk"]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

set report_dir $flow_dir/reports
file mkdir $report_dir

proc count_violations {file} {
    set report [open $file]
    set count [regexp -all -line {^violation type:} [read $report]]
    close $report
    return $count
}

# ============================================================================
# Rounds
# ============================================================================

# A round runs only while setup or hold fails on extracted wires, or the
# router has left violations.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    extract_parasitics -ext_model_file $extraction_rules
    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    detailed_route -check_only -output_drc $report_dir/eco_drc_$round.rpt
    set violations [count_violations $report_dir/eco_drc_$round.rpt]
    puts [format "eco round %d, on entry: setup %.1f ps, hold %.1f ps, %d router violations" $round $setup $hold $violations]
    if {$setup >= 0 && $hold >= 0 && $violations == 0} break

    report_checks -path_delay max -group_path_count 10 > $report_dir/eco_setup_$round.rpt
    report_checks -path_delay min -group_path_count 10 > $report_dir/eco_hold_$round.rpt

    remove_fillers
    global_route -start_incremental
    run_hook eco
    repair_design
    repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
    repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
    detailed_placement
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer [lindex $routing_layers 0] \
        -top_routing_layer [lindex $routing_layers 1] \
        -droute_end_iter $detail_route_iterations \
        -output_drc $report_dir/eco_route_drc_$round.rpt
    filler_placement $fill_cells
    global_connect
}

extract_parasitics -ext_model_file $extraction_rules
detailed_route -check_only -output_drc $report_dir/eco_drc.rpt
puts [format "eco: setup %.1f ps, TNS %.1f ps, hold %.1f ps, %d router violations" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [count_violations $report_dir/eco_drc.rpt]]

write_db $flow_dir/11_eco.odb
