# ----------------------------------------------------------------------------
# report_endpoints.tcl    Slack of every endpoint of a final database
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

# ============================================================================
# Nets that an ECO changed
# ============================================================================

# An optional list of nets whose pins an ECO changed. A path counts as
# touched when its data runs through one, or when the clock of its start or
# end register climbs through one on the way from the clock pin.
set touched [dict create]
if {[info exists ::env(ENDPOINT_TOUCHED)]} {
    set list [open $::env(ENDPOINT_TOUCHED)]
    foreach name [split [string trim [read $list]] \n] { dict set touched $name 1 }
    close $list
    if {[dict size $touched] == 0} { error "report_endpoints: $::env(ENDPOINT_TOUCHED) lists no nets" }
}
# An optional table of cells that the ECO resized, whose first column names
# the cell. A path through one counts as touched too.
set resized_cells [dict create]
if {[info exists ::env(ENDPOINT_RESIZED)]} {
    set table [open $::env(ENDPOINT_RESIZED)]
    gets $table
    while {[gets $table line] >= 0} { dict set resized_cells [lindex [split $line \t] 0] 1 }
    close $table
}
set block [ord::get_db_block]
set clock_touched [dict create]

proc clock_is_touched {inst} {
    global touched clock_touched
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
    set net [$iterm getNet]
    set seen {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $clock_touched $name]} { return [dict get $clock_touched $name] }
        if {[dict exists $touched $name]} { break }
        lappend seen $name
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "NULL"} {
            foreach name $seen { dict set clock_touched $name 0 }
            return 0
        }
        set input "NULL"
        foreach pin {A CLK} {
            set candidate [$driver findITerm $pin]
            if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} { set input $candidate; break }
        }
        if {$input eq "NULL"} {
            foreach name $seen { dict set clock_touched $name 0 }
            return 0
        }
        set net [$input getNet]
    }
    foreach name $seen { dict set clock_touched $name 1 }
    return 1
}

proc pin_inst {pin} {
    set name [get_full_name [get_cells -quiet -of_objects $pin]]
    if {$name eq ""} { return "NULL" }
    return [[ord::get_db_block] findInst $name]
}

# ============================================================================
# Worst slack by endpoint
# ============================================================================

# Each column is one corner and side. An endpoint's line also names the
# start of its worst late path at SS and whether the worst path of any
# column runs through an ECO cell, a resized cell, a changed net or a
# changed clock branch.
set eco_prefix eco1_
set columns {setup_ss slow max hold_ss slow min hold_ff fast min}
set slacks [dict create]
set starts [dict create]
set through [dict create]
foreach {column corner side} $columns {
    foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1000000 \
            -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        set name [get_full_name $end]
        dict set slacks $name $column [get_property $path slack]
        set start [get_property $path startpoint]
        if {$column eq "setup_ss"} { dict set starts $name [get_full_name $start] }
        if {[dict exists $through $name]} continue
        if {[dict size $touched] == 0} continue
        set hit 0
        foreach pin [list $start $end] {
            if {[get_property $pin is_port]} continue
            set inst [pin_inst $pin]
            if {$inst ne "NULL" && [clock_is_touched $inst]} { set hit 1 }
        }
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[string match ${eco_prefix}* $cell]} { set hit 1; break }
            set inst [$block findInst $cell]
            if {$inst ne "NULL" && [dict exists $resized_cells [$inst getName]]} { set hit 1; break }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [dict exists $touched [get_full_name $net]]} { set hit 1; break }
        }
        if {$hit} { dict set through $name 1 }
    }
}

set table [open $::env(ENDPOINT_REPORT) w]
puts $table "endpoint\tsetup_ss_ps\thold_ss_ps\thold_ff_ps\tsetup_start\tthrough_eco"
foreach name [lsort [dict keys $slacks]] {
    set row [list $name]
    foreach {column corner side} $columns {
        if {[dict exists $slacks $name $column]} {
            lappend row [format %.2f [dict get $slacks $name $column]]
        } else {
            lappend row -
        }
    }
    lappend row [expr {[dict exists $starts $name] ? [dict get $starts $name] : "-"}]
    lappend row [expr {[dict exists $through $name] ? "yes" : "no"}]
    puts $table [join $row \t]
}
close $table
