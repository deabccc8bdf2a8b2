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

# ============================================================================
# Stall and broadcast paths
# ============================================================================

# Largest fanout of any net from a start register through its buffer tree
proc tree_fanout {pins} {
    set largest 0
    set nets [lmap pin $pins { get_nets -of_objects $pin }]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set largest [expr {max($largest, [llength $loads])}]
        foreach load $loads {
            set cell [get_cells -of_objects $load]
            set master [get_lib_cells -of_objects $cell]
            if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return $largest
}

set clock_gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]

foreach {path pattern} [list stall $stall_registers broadcast $broadcast_registers] {
    set starts [get_cells -quiet -hierarchical $pattern]
    if {![llength $starts]} {
        puts $summary [format "%-10s no start registers match %s" $path $pattern]
        continue
    }
    set outputs [get_pins -of_objects $starts -filter "direction == output"]
    report_checks -from $starts -path_delay max -group_path_count 20 -endpoint_path_count 1 > $report_dir/placed_$path.rpt
    set slack [get_property [lindex [find_timing_paths -from $starts -path_delay max] 0] slack]
    puts $summary [format "%-10s %4d start registers, worst slack %8.1f ps, largest fanout %d" \
        $path [llength $starts] $slack [tree_fanout $outputs]]
    if {$path eq "stall" && [llength $clock_gate_enables]} {
        set gate_slack [get_property [lindex [find_timing_paths -from $starts -to $clock_gate_enables -path_delay max] 0] slack]
        puts $summary [format "%-10s to %d clock-gate enables, worst slack %8.1f ps" $path [llength $clock_gate_enables] $gate_slack]
        report_checks -from $starts -to $clock_gate_enables -path_delay max -group_path_count 5 >> $report_dir/placed_$path.rpt
    }
}
close $summary
puts [read [open $report_dir/placed_summary.rpt]]
