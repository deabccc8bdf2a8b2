# ----------------------------------------------------------------------------
# stall_broadcast.tcl    Slack and fanout of the stall and broadcast
# ----------------------------------------------------------------------------

# Needs a timed design, $summary open, $report_dir and $path_prefix.

# Largest fanout of any net in the logic between the start registers and
# the next registers, clock gates or macros
proc cone_fanout {starts} {
    set block [ord::get_db_block]
    set nets {}
    foreach start $starts {
        foreach iterm [[$block findInst [get_full_name $start]] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    set seen [dict create]
    set largest 0
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set largest [expr {max($largest, [llength $loads] + [llength [$net getBTerms]])}]
        foreach load $loads {
            set inst [$load getInst]
            if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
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
    report_checks -from $starts -path_delay max -group_path_count 20 -endpoint_path_count 1 > $report_dir/${path_prefix}_$path.rpt
    set slack [get_property [lindex [find_timing_paths -from $starts -path_delay max] 0] slack]
    puts $summary [format "%-10s %4d start registers, worst slack %8.1f ps, largest fanout %d" \
        $path [llength $starts] $slack [cone_fanout $starts]]
    if {$path eq "stall" && [llength $clock_gate_enables]} {
        set gate_slack [get_property [lindex [find_timing_paths -from $starts -to $clock_gate_enables -path_delay max] 0] slack]
        puts $summary [format "%-10s to %d clock-gate enables, worst slack %8.1f ps" $path [llength $clock_gate_enables] $gate_slack]
        report_checks -from $starts -to $clock_gate_enables -path_delay max -group_path_count 5 >> $report_dir/${path_prefix}_$path.rpt
    }
}
