# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by clock gate and location
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/scan.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $flow_dir/5_spares.odb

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

# A link between flops under different clock gates needs hold buffers,
# because the 5% derates act on the whole tree below the point where the
# gated trees part, so each gate's flops are chained together. Groups follow
# each other west to east by their mean x, and each group is walked in
# strips that alternate north and south.
proc clock_gate {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [$driver getName] }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} { return [clock_gate [[$driver findITerm A] getNet]] }
    }
    return free
}

proc group_order {members} {
    global block scan_strip_width
    set strip_width [expr {int($scan_strip_width * [$block getDbUnitsPerMicron])}]
    set strips [dict create]
    foreach member $members { dict lappend strips [expr {[lindex $member 1] / $strip_width}] $member }
    set order {}
    set northward 1
    foreach strip [lsort -integer [dict keys $strips]] {
        set sorted [lsort -integer -index 2 [lsort -integer -index 1 [dict get $strips $strip]]]
        if {!$northward} { set sorted [lreverse $sorted] }
        lappend order {*}$sorted
        set northward [expr {!$northward}]
    }
    return $order
}

proc split_chains {members count} {
    set groups [dict create]
    foreach member $members {
        dict lappend groups [clock_gate [[[lindex $member 0] findITerm CLK] getNet]] $member
    }
    set ranked {}
    dict for {gate group} $groups {
        set sum 0.0
        foreach member $group { set sum [expr {$sum + [lindex $member 1]}] }
        lappend ranked [list $gate [expr {$sum / [llength $group]}]]
    }
    set order {}
    foreach entry [lsort -real -index 1 [lsort -index 0 $ranked]] {
        lappend order {*}[group_order [dict get $groups [lindex $entry 0]]]
    }
    puts "[dict size $groups] clock gate groups in $count chains"

    set chains {}
    set total [llength $order]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        lappend chains [lmap member [lrange $order $first $last] { lindex $member 0 }]
    }
    return $chains
}

set chains [split_chains [dict get $flops clk_core] $scan_core_chains]
lappend chains {*}[split_chains [dict get $flops clk_ring] $scan_ring_chains]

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
