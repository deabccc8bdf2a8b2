# ----------------------------------------------------------------------------
# eco.tcl    Hold and setup ECO on the routed koel_rec
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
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
set macro_clocks [get_pins -of_objects $macro_cells -filter "lib_pin_name =~ *clk"]
set_clock_uncertainty -hold [expr {8 + $macro_hold_margin}] $macro_clocks
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

set report_dir $flow_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef_file $flow_dir/eco.spef

# ============================================================================
# Procedures
# ============================================================================

proc count_violations {file} {
    set report [open $file]
    set count [regexp -all -line {^violation type:} [read $report]]
    close $report
    return $count
}

# The timer takes extracted wires only from a SPEF file. ASAP7 has one set
# of rules, so both corners read the same file.
proc extract_wires {} {
    global extraction_rules spef_file
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef_file
    read_spef -corner slow $spef_file
    read_spef -corner fast $spef_file
}

# Setup at SS and FF, then hold at SS and FF
proc worst_slacks {} {
    list [sta::worst_slack -max -corner slow] [sta::worst_slack -max -corner fast] \
         [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]
}

# Worst slack over both corners at a list of pins and ports
proc slack_at {objects side} {
    set worst 1e30
    foreach object $objects {
        set slack [get_property $object slack_$side]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

# Early slack of every endpoint under 30 ps at either corner
proc early_slacks {} {
    set slacks [dict create]
    foreach corner {slow fast} {
        foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 30] {
            set name [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} { dict set slacks $name $slack }
        }
    }
    return $slacks
}

proc hold_buffers {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend names [$inst getName] }
    }
    return [lsort -dictionary $names]
}

# Class of a hold buffer, by the worst early path through it at FF
proc buffer_class {name} {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set path [lindex [find_timing_paths -corner fast -path_delay min -through $output] 0]
    if {$path eq ""} { return untimed }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {![get_property $end is_port] && [string match fake* [get_property [get_cells -of_objects $end] ref_name]]} {
        return "macro pins"
    }
    if {[get_property $start is_port] && [string match adc_* [get_full_name $start]]} { return "adc ports" }
    if {[get_property $start is_port] || [get_property $end is_port]} { return ports }
    if {[get_property $end lib_pin_name] eq "SI"} { return "scan shift" }
    return registers
}

# Hold margin of a buffer's class: port paths keep the smaller one, since
# their hold delay is setup slack that their budgets lack.
proc class_margin {name} {
    global eco_hold_margin eco_port_hold_margin eco_adc_hold_margin classes
    if {![dict exists $classes $name]} { dict set classes $name [buffer_class $name] }
    switch -- [dict get $classes $name] {
        "adc ports" { return $eco_adc_hold_margin }
        ports       { return $eco_port_hold_margin }
        default     { return $eco_hold_margin }
    }
}

# Takes out each buffer of the list that hold no longer needs, in order of
# the slack through it, most first, so that the first buffer taken from a
# chain is the one that leaves most. A buffer goes when the early slack at
# its former loads keeps the hold margin at both corners and the late slack
# there and at its driver keeps the setup margin or gets no worse. Any
# other is put back as it was.
#
# remove_buffers with an empty or unmatched list takes out every buffer of
# the block, clock trees included, so each call names one buffer that was
# just found in the database.
proc take_out_spare {names} {
    global eco_hold_margin eco_setup_margin removed restored restore_reason classes
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set candidates {}
    foreach name $names {
        set slack [slack_at [get_pins -of_objects [get_cells $name] -filter "direction == output"] min]
        if {$slack >= [class_margin $name]} { lappend candidates [list $name $slack] }
    }

    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set name [lindex $candidate 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "hold buffer $name not found" }
        set cell    [get_cells $name]
        set input   [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        set output  [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        set loads   [concat [get_pins -quiet -of_objects $output -filter "direction == input"] \
                            [get_ports -quiet -of_objects $output]]
        set drivers [concat [get_pins -quiet -of_objects $input -filter "direction == output"] \
                            [get_ports -quiet -of_objects $input]]
        set master  [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        set setup_before [slack_at [concat $drivers $loads] max]

        remove_buffers $name
        if {[$block findInst $name] ne "NULL"} continue

        set hold_after  [slack_at $loads min]
        set setup_after [slack_at [concat $drivers $loads] max]
        set margin [class_margin $name]
        if {$hold_after >= $margin && ($setup_after >= $eco_setup_margin || $setup_after >= $setup_before)} {
            lappend removed $name
            continue
        }

        dict set restore_reason $name [expr {$hold_after < $margin ? "hold" : "setup"}]
        set buffer [insert_buffer -buffer_cell $master -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name]
        [$block findInst [get_full_name $buffer]] rename $name
        lappend restored $name
    }
    return [llength $candidates]
}

# A hold buffer on a path below the setup margin whose loads keep more hold
# slack than the margin is swapped to the first faster master of the trim
# list that keeps the hold margin. The input ports' registers need a
# buffer or two for hold at FF, and a whole buffer is often more than they
# need, where the surplus is setup slack at SS that the port path lacks.
proc trim_hold_buffers {names} {
    global eco_setup_margin eco_hold_trim_cells trimmed
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set cell   [get_cells $name]
        set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        set loads  [concat [get_pins -quiet -of_objects $output -filter "direction == input"] \
                           [get_ports -quiet -of_objects $output]]
        set setup_before [slack_at $loads max]
        if {$setup_before >= $eco_setup_margin} continue
        set margin [class_margin $name]
        if {[slack_at $loads min] <= $margin} continue
        set master [[$inst getMaster] getName]
        foreach faster $eco_hold_trim_cells {
            if {$faster eq $master} break
            $inst swapMaster [[ord::get_db] findMaster $faster]
            if {[slack_at $loads min] >= $margin && [slack_at $loads max] > $setup_before} {
                lappend trimmed [list $name $master $faster]
                break
            }
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
    }
}

# Repair below the margins, then take out the buffers that the hold repair
# added beyond its need. Drivers that lost a buffer may now break a slew or
# load limit.
proc repair_below_margins {} {
    global eco_setup_margin eco_hold_margin repair_utilization
    lassign [worst_slacks] setup_ss setup_ff hold_ss hold_ff
    if {min($setup_ss, $setup_ff) < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_utilization
    }
    if {min($hold_ss, $hold_ff) < $eco_hold_margin} {
        set before [hold_buffers]
        repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_utilization
        set added [lmap name [hold_buffers] { if {$name in $before} continue; set name }]
        set tried [take_out_spare $added]
        trim_hold_buffers [hold_buffers]
        puts [format "hold repair: %d buffers added, %d tried for removal" [llength $added] $tried]
    }
    if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} { repair_design }
}

proc route_changes {round} {
    global report_dir routing_layers detail_route_iterations fill_cells
    detailed_placement
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer [lindex $routing_layers 0] \
        -top_routing_layer [lindex $routing_layers 1] \
        -droute_end_iter $detail_route_iterations \
        -output_drc $report_dir/eco_route_drc_$round.rpt
    filler_placement $fill_cells
    global_connect
    extract_wires
}

# ============================================================================
# Extracted timing on entry
# ============================================================================

set started [clock seconds]
extract_wires
set entry_slacks [worst_slacks]
set entry_buffers [hold_buffers]
puts [format "eco on entry: setup %.1f ps at SS, %.1f ps at FF, hold %.1f ps at SS, %.1f ps at FF, %d hold buffers" \
    {*}$entry_slacks [llength $entry_buffers]]

# ============================================================================
# Spare hold buffers, repair and route
# ============================================================================

set removed {}
set restored {}
set restore_reason [dict create]
set classes [dict create]

remove_fillers
global_route -start_incremental
run_hook eco

# The macros' clock pins stand in the channels between the macros, where the
# grid is thinnest, and a macro clock buffer above the cap there drew the
# block's worst static drop. Each is brought down to the cap before the
# repair, which then mends the hold that the later macro clock needs.
set capped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_macro_buffer_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ni $eco_macro_clock_over_cap} continue
    $inst swapMaster [[ord::get_db] findMaster $eco_macro_clock_cap]
    incr capped
}
puts "macro clock buffers brought down to $eco_macro_clock_cap: $capped"

# The port register groups of the clock tree stage stand on leaves of their
# own. Where a group's setup at SS is short of the port aim, its leaf takes
# the slower buffer that gives the best setup while hold at FF keeps the
# margin of the ADC inputs and the slew stays within the leaves' aim. Every
# slower buffer is tried, since the leaf's output slew moves the registers'
# setup and hold times as much as its delay does, so setup is not monotonic
# in the size (run 57, eight accepted-word registers: +13.7 ps on a BUFx4,
# +8.3 ps on a BUFx3, +14.8 ps on a BUFx2).
proc leaf_slew {net} {
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return $slew
}

set port_delays 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_port_buffer_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set pins {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lappend pins [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "lib_pin_name == D"]
    }
    set master [[$inst getMaster] getName]
    set start [lsearch $eco_port_clock_cells $master]
    if {$start < 0} continue
    set best $master
    set best_setup [slack_at $pins max]
    if {$best_setup < $eco_port_setup_aim} {
        foreach slower [lrange $eco_port_clock_cells [expr {$start + 1}] end] {
            $inst swapMaster [[ord::get_db] findMaster $slower]
            if {[slack_at $pins min] >= $eco_adc_hold_margin && [slack_at $pins max] > $best_setup
                && [leaf_slew $output] <= $clock_max_slew} {
                set best $slower
                set best_setup [slack_at $pins max]
            }
        }
    }

    # A group still short of the aim takes a delay buffer ahead of its leaf,
    # which moves its clock later without the slew of a smaller leaf, and
    # the leaf is sized again behind it. At SS the buffer adds more setup
    # than it takes hold at FF.
    if {$best_setup < $eco_port_setup_aim} {
        set block [ord::get_db_block]
        set feed [[$inst findITerm A] getNet]
        set name clock_port_delay_$port_delays
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $eco_port_delay_cells 0]] $name]
        set delayed [odb::dbNet_create $block ${name}_net]
        $delayed setSigType CLOCK
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $delayed
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $delayed
        $delay setLocation {*}[$inst getLocation]
        $delay setPlacementStatus PLACED
        set delay_choice ""
        foreach delay_master $eco_port_delay_cells {
            $delay swapMaster [[ord::get_db] findMaster $delay_master]
            foreach leaf_master [lrange $eco_port_clock_cells $start end] {
                $inst swapMaster [[ord::get_db] findMaster $leaf_master]
                if {[slack_at $pins min] >= $eco_adc_hold_margin && [slack_at $pins max] > $best_setup
                    && [leaf_slew $output] <= $clock_max_slew} {
                    set delay_choice [list $delay_master $leaf_master]
                    set best_setup [slack_at $pins max]
                }
            }
        }
        if {$delay_choice eq ""} {
            [$inst findITerm A] disconnect
            [$inst findITerm A] connect $feed
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $delayed
        } else {
            lassign $delay_choice delay_master best
            $delay swapMaster [[ord::get_db] findMaster $delay_master]
            puts "port clock leaf [$inst getName]: $delay_master ahead of it"
            incr port_delays
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    puts [format "port clock leaf %s: %s to %s, setup %.1f ps, hold %.1f ps" [$inst getName] $master \
        [[$inst getMaster] getName] [slack_at $pins max] [slack_at $pins min]]
}

set tried [take_out_spare $entry_buffers]
puts [format "hold buffers: %d tried, %d removed, %d put back, in %d s" \
    $tried [llength $removed] [llength $restored] [expr {[clock seconds] - $started}]]
set trimmed {}
trim_hold_buffers [hold_buffers]
puts "hold buffers swapped to a faster master: [llength $trimmed]"
foreach entry $trimmed { puts "  trimmed [join $entry { }]" }
repair_below_margins

# The estimate of the edited nets is checked against their routed wires.
set predicted [early_slacks]
route_changes 1
set routed [early_slacks]

# Further rounds only while something fails on the new wires
for {set round 2} {$round <= $eco_rounds} {incr round} {
    lassign [worst_slacks] setup_ss setup_ff hold_ss hold_ff
    detailed_route -check_only -output_drc $report_dir/eco_drc_$round.rpt
    set violations [count_violations $report_dir/eco_drc_$round.rpt]
    puts [format "eco round %d, on entry: setup %.1f ps, hold %.1f ps, %d router violations" \
        $round [expr {min($setup_ss, $setup_ff)}] [expr {min($hold_ss, $hold_ff)}] $violations]
    if {min($setup_ss, $setup_ff, $hold_ss, $hold_ff) >= 0 && $violations == 0} break
    remove_fillers
    global_route -start_incremental
    run_hook eco
    repair_below_margins
    route_changes $round
}

# ============================================================================
# Last pass on the routed wires
# ============================================================================

# Buffers that the repair added are judged on estimated wires. Each hold
# buffer is judged once more on the extracted wires of the last routing,
# and the nets of those taken out are routed again.
set removed_before [llength $removed]
remove_fillers
global_route -start_incremental
set tried [take_out_spare [hold_buffers]]
puts [format "last pass: %d tried, %d removed" $tried [expr {[llength $removed] - $removed_before}]]
route_changes last

# ============================================================================
# Reports
# ============================================================================

set exit_slacks [worst_slacks]
set exit_buffers [hold_buffers]
foreach name $exit_buffers {
    if {![dict exists $classes $name]} { dict set classes $name [buffer_class $name] }
}
detailed_route -check_only -output_drc $report_dir/eco_drc.rpt
set violations [count_violations $report_dir/eco_drc.rpt]

foreach {name corner} {ss slow ff fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 > $report_dir/eco_setup_$name.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 > $report_dir/eco_hold_$name.rpt
}

set table [open $report_dir/eco_hold_buffers.tsv w]
puts $table "buffer\tclass\taction"
foreach name [lsort -dictionary -unique [concat $entry_buffers $exit_buffers]] {
    if {$name ni $entry_buffers} {
        set action added
    } elseif {$name in $removed} {
        set action removed
    } elseif {$name in $restored} {
        set action "put back for [dict get $restore_reason $name]"
    } else {
        set action kept
    }
    puts $table [join [list $name [dict get $classes $name] $action] \t]
}
close $table

# Worst early slack over both corners before and after the first routing
set table [open $report_dir/eco_hold_estimate.tsv w]
puts $table "endpoint\tpredicted_ps\trouted_ps"
foreach name [lsort [dict keys $predicted]] {
    if {![dict exists $routed $name]} continue
    puts $table [format "%s\t%.2f\t%.2f" $name [dict get $predicted $name] [dict get $routed $name]]
}
close $table

set summary [open $report_dir/eco_summary.rpt w]
puts $summary [format "%-10s %10s %10s %10s %10s" "" "setup SS" "setup FF" "hold SS" "hold FF"]
puts $summary [format "%-10s %10.1f %10.1f %10.1f %10.1f" "on entry" {*}$entry_slacks]
puts $summary [format "%-10s %10.1f %10.1f %10.1f %10.1f" "on exit" {*}$exit_slacks]
puts $summary [format "%-10s %10.1f %10.1f %10.1f %10.1f" "margin" \
    $eco_setup_margin $eco_setup_margin $eco_hold_margin $eco_hold_margin]
puts $summary ""
puts $summary [format "%-12s %8s %8s %8s %8s %8s" "hold buffers" entry removed "put back" added exit]
set taken_out [lmap name $entry_buffers { if {$name ni $removed} continue; set name }]
set put_back  [lmap name $entry_buffers { if {$name ni $restored || $name in $removed} continue; set name }]
set added     [lmap name $exit_buffers { if {$name in $entry_buffers} continue; set name }]
foreach class {"macro pins" ports "scan shift" registers untimed all} {
    set counts {}
    foreach group [list $entry_buffers $taken_out $put_back $added $exit_buffers] {
        set count 0
        foreach name $group {
            if {$class eq "all" || [dict get $classes $name] eq $class} { incr count }
        }
        lappend counts $count
    }
    puts $summary [format "%-12s %8d %8d %8d %8d %8d" $class {*}$counts]
}
puts $summary ""
puts $summary "router violations $violations"
puts $summary [format "run time %d s" [expr {[clock seconds] - $started}]]
close $summary
puts [read [open $report_dir/eco_summary.rpt]]

file delete $spef_file
write_db $flow_dir/11_eco.odb
