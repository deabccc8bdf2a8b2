# ----------------------------------------------------------------------------
# report_paths.tcl    Worst paths and hold buffer paths, final block
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/cts.tcl
source flow/settings/final.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $flow_dir/12_final.odb
set ::clock_tree_built 1
read_sdc $timing_sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $final_dir/${design}_ss.spef
read_spef -corner fast $final_dir/${design}_ff.spef

set report_dir $::env(PATH_REPORT_DIR)
file mkdir $report_dir

# Report text of one command, kept as a string
proc captured {args} {
    sta::redirect_string_begin
    uplevel 1 $args
    return [sta::redirect_string_end]
}

# ============================================================================
# Worst paths
# ============================================================================

# Ten worst endpoints of every path group, sorted together, so the clk_ring
# and crossing groups enter only where they are worse than clk_core.
# The third list holds register to register paths alone, whose clock paths
# part somewhere in the tree, where port paths lead the first.
set path_count 10
foreach {name corner side} {setup_ss slow max hold_ff fast min setup_ss_registers slow max} {
    set between {}
    if {$name eq "setup_ss_registers"} {
        set between [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
    }
    set ends [find_timing_paths -corner $corner -path_delay $side -sort_by_slack \
        -group_path_count $path_count -endpoint_path_count 1 {*}$between]
    set ranked {}
    foreach end $ends { lappend ranked [list [get_property $end slack] $end] }
    set ends [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]] { lindex $entry 1 }]
    if {[llength $ends] != $path_count} { error "$name: [llength $ends] paths found, $path_count expected" }

    set full [open $report_dir/$name.rpt w]
    set json [open $report_dir/$name.json w]
    foreach end $ends {
        set pin [get_property $end endpoint]
        puts $full [captured report_checks -corner $corner -path_delay $side -to $pin \
            -format full_clock_expanded -fields {fanout capacitance slew}]
        puts $json [captured report_checks -corner $corner -path_delay $side -to $pin -format json]
    }
    close $full
    close $json
}

# ============================================================================
# Hold buffer paths
# ============================================================================

# Hold repair saw the scan enable free, with the shift mode's early arrival,
# so the buffer paths are timed the same way.
unset_case_analysis [get_ports scan_en]
set_input_delay -min 0 {*}[at_mean_arrival clk_core] [get_ports scan_en]

# Every buffer that hold repair inserted carries the repair's name prefix.
# The worst early path through its output at FF is the path that it was
# inserted for.
set block [ord::get_db_block]
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend hold_buffers [$inst getName] }
}
set hold_buffers [lsort -dictionary $hold_buffers]
if {![llength $hold_buffers]} { error "no hold buffers found" }

# The repair sees both corners, so each buffer's path is reported at both.
foreach {name corner} {ff fast ss slow} {
    set json [open $report_dir/hold_buffers_$name.json w]
    set unconstrained 0
    foreach buffer $hold_buffers {
        set output [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]
        set text [captured report_checks -corner $corner -path_delay min -through $output -format json]
        if {![string match {*"slack"*} $text]} { incr unconstrained }
        puts $json "buffer $buffer"
        puts $json $text
    }
    close $json
    puts [format "hold buffers %d, at %s without a timed path %d" [llength $hold_buffers] $name $unconstrained]
}

# ============================================================================
# Clock arrival by branch
# ============================================================================

# Each clock sink is traced up the tree to the first clock gate, or to the
# clock port for the free branch.
proc clock_branch {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "none" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "free" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst getName] }
        if {![regexp {^(BUF|INV|CKINV)} $master]} { return "$master?" }
        set iterm [$inst findITerm A]
    }
}

set sinks [open $report_dir/clock_sinks.tsv w]
puts $sinks "clock\tcorner\tpin\tleaf\tbranch\tarrival_ps"
foreach clock {clk_core clk_ring} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set rows {}
        dict for {pin time} $pins {
            set name [get_full_name $pin]
            set inst [$block findInst [get_full_name [$pin instance]]]
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            set leaf [[[[$iterm getNet] getFirstOutput] getInst] getName]
            lappend rows [format "%s\t%s\t%s\t%s\t%s\t%.2f" $clock $corner $name $leaf [clock_branch $iterm] $time]
        }
        foreach row [lsort $rows] { puts $sinks $row }
    }
}
close $sinks

# ============================================================================
# Scan links
# ============================================================================

# Each scan input is traced back past its hold buffers to the flop or port
# that shifts into it.
set links [open $report_dir/scan_links.tsv w]
puts $links "capture\tlaunch\thold_buffers"
set rows {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set count 0
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            set launch [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "none"}]
            break
        }
        set source [$driver getInst]
        if {![regexp {^hold[0-9]+$} [$source getName]]} {
            set launch [$source getName]
            break
        }
        incr count
        set net [[$source findITerm A] getNet]
    }
    lappend rows [format "%s\t%s\t%d" [$inst getName] $launch $count]
}
foreach row [lsort $rows] { puts $links $row }
close $links

# ============================================================================
# Macro pins
# ============================================================================

# Slack at the macro pins on both sides, to judge how far the macro clock
# could move.
set macros  [get_cells -hierarchical -filter "ref_name =~ fake*"]
set inputs  [get_pins -of_objects $macros -filter "direction == input && lib_pin_name !~ *clk"]
set summary [open $report_dir/macro_slack.tsv w]
puts $summary "paths\tcorner\tendpoints\tworst_ps\tmedian_ps"
foreach {label corner options} [list \
        "setup into macros"  slow [list -path_delay max -to $inputs] \
        "setup from macros"  slow [list -path_delay max -from $macros] \
        "hold into macros"   fast [list -path_delay min -to $inputs] \
        "hold from macros"   fast [list -path_delay min -from $macros]] {
    set ends [find_timing_paths -corner $corner {*}$options -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} { error "$label: no paths" }
    set slacks [lsort -real [lmap end $ends { get_property $end slack }]]
    puts $summary [format "%s\t%s\t%d\t%.1f\t%.1f" $label $corner [llength $slacks] \
        [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]]]
}
close $summary
