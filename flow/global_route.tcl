# ----------------------------------------------------------------------------
# global_route.tcl    Global routing and repair of koel_rec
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
read_db $flow_dir/8_cts.odb
set ::clock_tree_built 1
read_sdc $timing_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay -min 0 {*}[at_mean_arrival clk_core] [get_ports scan_en]
set macro_cells [get_cells -hierarchical -filter "ref_name =~ fake*"]
set_clock_uncertainty -hold [expr {8 + $macro_hold_margin}] [get_pins -of_objects $macro_cells -filter "lib_pin_name =~ *clk"]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set report_dir $flow_dir/reports
file mkdir $report_dir

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Pin access
# ============================================================================

# Scan pins on the south edge stand between M5 tracks, which the router
# flags as off-grid wire. Each signal pin is moved to the nearest track of
# its layer. Supply pins stay on their straps.
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set grid [$block findTrackGrid $layer]
            if {[$layer getDirection] eq "VERTICAL"} {
                set tracks [$grid getGridX]
                set center [expr {([$box xMin] + [$box xMax]) / 2}]
            } else {
                set tracks [$grid getGridY]
                set center [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set nearest [lindex $tracks 0]
            foreach track $tracks {
                if {abs($track - $center) < abs($nearest - $center)} { set nearest $track }
            }
            set shift [expr {$nearest - $center}]
            if {$shift == 0} continue
            set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
            odb::dbBox_destroy $box
            if {[$layer getDirection] eq "VERTICAL"} {
                odb::dbBox_create $bpin $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
            } else {
                odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]
            }
            incr moved
        }
    }
}
puts "pins moved onto tracks: $moved"

# The macros' M4 supply stripes start 48 nm inside their pin edge. A via
# dropped from M5 between the pins and the stripes breaks spacing to them,
# so V4 and M5 are blocked on that strip and pins are entered on M4.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_depth   [expr {round([lindex $macro_pin_strip 0] * $dbu)}]
    set strip_depth [expr {round([lindex $macro_pin_strip 1] * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set x0 [expr {[$box xMin] + $pin_depth}]
        set x1 [expr {[$box xMin] + $strip_depth}]
    } else {
        set x0 [expr {[$box xMax] - $strip_depth}]
        set x1 [expr {[$box xMax] - $pin_depth}]
    }
    foreach layer {V4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]
    }
}

# ============================================================================
# Route
# ============================================================================

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
run_hook global_route
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 > $report_dir/global_route_setup_before_repair.rpt
puts [format "global route, before repair: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# ============================================================================
# Repair on global routes
# ============================================================================

repair_design

# Before detailed routing the repair would size every cell for slack, most
# of them by a faster threshold voltage on paths that met, so only the
# failing paths are repaired here.
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization -few_cells
repair_timing -hold -hold_margin $global_route_hold_margin -max_utilization $repair_utilization
detailed_placement

# Routed again in full, since it takes seconds. It stops the stage if any
# overflow is left.
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $report_dir/congestion.rpt -verbose

# ASAP7's technology LEF has no antenna rules, so this is expected to find
# nothing. It still runs, so a later kit is not left unchecked.
repair_antennas -iterations $antenna_iterations
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 > $report_dir/global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 > $report_dir/global_route_hold.rpt
report_clock_skew > $report_dir/global_route_skew.rpt
puts [format "global route: setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

write_db $flow_dir/9_global_route.odb
