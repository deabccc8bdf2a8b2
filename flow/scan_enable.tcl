# ----------------------------------------------------------------------------
# scan_enable.tcl    Scan enable tree and shift mode timing report
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/cts.tcl
source flow/settings/final.tcl
set_thread_count $thread_count

# One corner a session, as sign-off times them
set corner $::env(REPORT_CORNER)
set libraries [dict get {ss slow_libs tt typical_libs ff fast_libs} $corner]
set report [open $::env(REPORT_FILE) w]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [set $libraries] { read_liberty $lib }
read_db $flow_dir/12_final.odb
set block [ord::get_db_block]

# ============================================================================
# Tree from the port through buffers and inverters
# ============================================================================

set levels {}
set frontier [list [$block findNet scan_en]]
set buffers 0
set select_pins 0
set gate_enables 0
while {[llength $frontier] > 0} {
    set next {}
    set level_buffers 0
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master]} {
                incr level_buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend next [$output getNet] }
                }
            } elseif {[string match {ICG*} $master]} {
                incr gate_enables
            } else {
                incr select_pins
            }
        }
    }
    if {$level_buffers > 0} { lappend levels $level_buffers }
    incr buffers $level_buffers
    set frontier $next
}

puts $report "corner $corner"
puts $report "scan_enable_buffers $buffers"
puts $report "scan_enable_levels [llength $levels]"
puts $report "scan_enable_buffers_by_level [join $levels ,]"
puts $report "scan_enable_select_pins $select_pins"
puts $report "scan_enable_gate_enables $gate_enables"

# ============================================================================
# Shift mode timing
# ============================================================================

set ::clock_tree_built 1
read_sdc constraints/koel_rec_shift.sdc
set_propagated_clock [all_clocks]
read_spef $final_dir/${design}_$corner.spef

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
puts $report [format "shift_setup_ps %.1f" $setup]
puts $report [format "shift_hold_ps %.1f" $hold]

# Latest and earliest change of the enable at a flop or clock gate. Under
# case analysis the port is a constant and these paths do not exist.
set late  [lindex [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1] 0]
set early [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1] 0]
if {[llength $late] == 0 || [llength $early] == 0} {
    puts $report "scan_enable_paths none"
} else {
    set late_pin  [get_full_name [get_property $late endpoint]]
    set early_pin [get_full_name [get_property $early endpoint]]
    puts $report [format "scan_enable_latest_ps %.1f %s" [get_property $late arrival] $late_pin]
    puts $report [format "scan_enable_setup_ps %.1f" [get_property $late slack]]
    puts $report [format "scan_enable_earliest_ps %.1f %s" [get_property $early arrival] $early_pin]
    puts $report [format "scan_enable_hold_ps %.1f" [get_property $early slack]]
    report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded > $::env(REPORT_FILE).setup
    report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded > $::env(REPORT_FILE).hold
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORT_FILE).worst_hold
close $report
