# ----------------------------------------------------------------------------
# cts.tcl    Clock trees and post-tree repair of koel_rec
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $flow_dir/7_placed.odb
read_sdc $timing_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir

# ============================================================================
# Macro clock pins off the tree
# ============================================================================

# The tree builder would put the macros on a tree of their own, clocked
# well before the registers. Their pins are taken off here and hung on
# the register tree once it stands.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "macro clock pins taken off: [llength $macro_pins]"

# ============================================================================
# Port buffers
# ============================================================================

# Every port that switches gets a buffer of its own between it and the
# logic. Placement left scan ports, resets and some control inputs on logic
# cells directly.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || $name in {clk_core clk_ring}} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $name]] \
            -buffer_name port_buffer -net_name port_net
    } else {
        insert_buffer -buffer_cell $port_output_buffer -load_pins [get_ports $name] \
            -buffer_name port_buffer -net_name port_net
    }
    incr port_buffers
}
puts "port buffers added: $port_buffers"

# Repairs would take hand-placed buffers out again.
if {$port_buffers} { set_dont_touch [get_cells port_buffer*] }

# Accepted-word registers in SLVT
set slvt_flops 0
foreach inst [$block getInsts] {
    if {![regexp -- $port_slvt_registers [string map {\\ {}} [$inst getName]]]} continue
    $inst swapMaster [[ord::get_db] findMaster $port_slvt_flop]
    incr slvt_flops
}
puts "port registers on $port_slvt_flop: $slvt_flops"
if {$slvt_flops != 8} { error "$slvt_flops accepted-word registers found, 8 expected" }

# ============================================================================
# Trees
# ============================================================================

source flow/clock_tree.tcl
detailed_placement
global_connect

# ============================================================================
# Constraints again, on the built tree
# ============================================================================

# Port delays follow the mean register arrival only once the tree is
# marked as built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $timing_sdc
set_propagated_clock [all_clocks]

# Shift paths get hold repair only with the scan enable free.
unset_case_analysis [get_ports scan_en]

# The shift mode times the enable from the core clock with no early delay.
# Giving it that early arrival here lets hold repair see its paths, while
# their setup stays untimed at the functional period.
set_input_delay -min 0 {*}[at_mean_arrival clk_core] [get_ports scan_en]

# The macros have a typical view alone, so their input pins get a hold
# margin on top of the clock uncertainty.
set macro_cells [get_cells -hierarchical -filter "ref_name =~ fake*"]
set macro_clocks [get_pins -of_objects $macro_cells -filter "lib_pin_name =~ *clk"]
set_clock_uncertainty -hold [expr {8 + $macro_hold_margin}] $macro_clocks

estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew_before_repair.rpt
report_checks -path_delay max -group_path_count 5 > $report_dir/cts_setup_before_repair.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/cts_hold_before_repair.rpt
puts [format "before repair: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# ============================================================================
# Repair on the tree
# ============================================================================

repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 > $report_dir/cts_hold.rpt
puts [format "after repair: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

write_db $flow_dir/8_cts.odb
