# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains of koel_rec stitched by location
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/scan.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $flow_dir/5_global_place.odb

set block [ord::get_db_block]

# ============================================================================
# Clock domain of each scan flop
# ============================================================================

# Follow the clock pin back through buffers and clock gates to a port.
proc clock_source {net} {
    global clock_source_of
    if {[info exists clock_source_of($net)]} { return $clock_source_of($net) }
    set source ""
    foreach bterm [$net getBTerms] { set source [$bterm getName] }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                set pin [[$input getMTerm] getName]
                if {$pin in {A CLK}} { set source [clock_source [$input getNet]] }
            }
        }
    }
    set clock_source_of($net) $source
    return $source
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y]
}
foreach clock {clk_core clk_ring} {
    if {![dict exists $flops $clock]} { error "no scan flops on $clock" }
}
if {[dict size $flops] != 2} { error "scan flops on unknown clocks: [dict keys $flops]" }

# ============================================================================
# Synchronizer first stages
# ============================================================================

# A flop whose D comes, through buffers only, from a port or from a flop of
# the other clock is a synchronizer's first stage, and no chain may end on
# it. Nor may a chain end on a flop that drives an output port.
proc bad_end {inst clock} {
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL" && [llength [$output getBTerms]]} { return 1 }
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return 1 }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match SDFH* $master]} {
                return [expr {[clock_source [[$driver findITerm CLK] getNet]] ne $clock}]
            }
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set next [[$driver findITerm A] getNet]
            }
        }
        set net $next
    }
    return 0
}

# ============================================================================
# Chain order
# ============================================================================

# Each chain takes one column of flops, climbs its west half and comes back
# down its east half, so it starts and ends at the south edge.
proc column_order {members} {
    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    set west [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    return [lmap member [concat $west $east] { lindex $member 0 }]
}

proc split_columns {members count} {
    set members [lsort -integer -index 1 $members]
    set columns {}
    set total [llength $members]
    for {set column 0} {$column < $count} {incr column} {
        set first [expr {$column * $total / $count}]
        set last  [expr {($column + 1) * $total / $count - 1}]
        lappend columns [column_order [lrange $members $first $last]]
    }
    return $columns
}

set chains [split_columns [dict get $flops clk_core] $scan_core_chains]
lappend chains {*}[split_columns [dict get $flops clk_ring] $scan_ring_chains]

# ============================================================================
# Stitch
# ============================================================================

proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
        $iterm connect $net
    }
    return $net
}

set chain_index 0
foreach chain $chains {
    set clock [expr {$chain_index < $scan_core_chains ? "clk_core" : "clk_ring"}]

    # Move the last flop that may end a chain to the end.
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index > 0 && [bad_end [lindex $chain $index] $clock]} {incr index -1} {}
    if {$index != $last} {
        set chain [concat [lrange $chain 0 [expr {$index - 1}]] [lrange $chain [expr {$index + 1}] end] [list [lindex $chain $index]]]
    }

    set in_port  [$block findBTerm "scan_in\[$chain_index\]"]
    set out_port [$block findBTerm "scan_out\[$chain_index\]"]
    set previous [$in_port getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # scan_out is tied low in the RTL. Its tie cell goes once the chain
    # drives the port.
    set tied [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} { odb::dbInst_destroy [$iterm getInst] }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
    }

    puts [format "chain %2d: %5d flops on %s, ends on %s" $chain_index [llength $chain] $clock [[lindex $chain end] getName]]
    incr chain_index
}

write_db $flow_dir/6_scan_stitch.odb
