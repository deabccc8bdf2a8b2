# ----------------------------------------------------------------------------
# flat_ports.tcl    Flat port timing of the routed block, one corner
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/cts.tcl
set_thread_count $thread_count

set corner      $::env(VIEW_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set result      $::env(FLAT_RESULT)
set libraries   [dict get {ss slow_libs tt typical_libs ff fast_libs} $corner]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [set $libraries] { read_liberty $lib }
read_verilog $handoff_dir/$design.v
link_design $design

# ============================================================================
# Constraints
# ============================================================================

# The constraints of the views, less their port delays, which carry
# reference pins. Every port gets a delay of 0 from its clock's edge at the
# block's clock pin, and the uncertainty is taken out, as in the model's arcs.
set input [open $handoff_dir/${design}_views_$corner.sdc]
set kept {}
set skipping 0
foreach line [split [read $input] \n] {
    if {[regexp {^set_(input|output)_delay } $line]} { set skipping 1 }
    if {!$skipping} { lappend kept $line }
    if {$skipping && ![string match {*\\} $line]} { set skipping 0 }
}
close $input
set trimmed [file rootname $result].sdc
set output [open $trimmed w]
puts $output [join $kept \n]
close $output
read_sdc $trimmed

# The loads of the constraints count only once the parasitics are read after
# them.
read_spef $handoff_dir/${design}_$corner.spef

set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set port_groups {
    clk_core {adc_valid adc_iq adc_sb0_data[*] adc_sb1_data[*]} {adc_clip[*] rp_valid rp_i[*] rp_q[*]}
    clk_ring {ring_in_valid ring_in_data[*]}                    {ring_out_valid ring_out_data[*]}
}
foreach {clock inputs outputs} $port_groups {
    set_input_delay  0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
}

# ============================================================================
# Port figures
# ============================================================================

# Worst slack of the paths that start or end at one port with one edge
proc worst_slack {side edge_option port} {
    set paths [find_timing_paths -path_delay $side $edge_option $port -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no $side path at $port" }
    return [get_property [lindex $paths 0] slack]
}

# With the port delay at 0 and no uncertainty, the slacks give the model's
# quantities. Setup is data arrival less capture clock arrival plus the
# flop's setup time, and hold is capture clock arrival less data arrival plus
# the hold time, both with the derates of the constraints.
set report [open $result w]
puts $report [format "%-20s %-6s %-10s %5s %12s" port corner figure edge ps]
foreach {clock inputs outputs} $port_groups {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $inputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set setup [expr {$period - [worst_slack max -${edge}_from $port]}]
            set hold  [expr {-[worst_slack min -${edge}_from $port]}]
            puts $report [format "%-20s %-6s %-10s %5s %12.3f" $name $corner setup $edge $setup]
            puts $report [format "%-20s %-6s %-10s %5s %12.3f" $name $corner hold $edge $hold]
        }
    }
}

# Clock-to-output is the arrival at the port with the derates taken out.
# The model's output arcs are cell delays, which the channel's own derate
# scales, while a check arc is not derated there.
unset_timing_derate
foreach {clock inputs outputs} $port_groups {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $outputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set late  [expr {$period - [worst_slack max -${edge}_to $port]}]
            set early [worst_slack min -${edge}_to $port]
            puts $report [format "%-20s %-6s %-10s %5s %12.3f" $name $corner output_max $edge $late]
            puts $report [format "%-20s %-6s %-10s %5s %12.3f" $name $corner output_min $edge $early]
        }
    }
}
close $report
