# ----------------------------------------------------------------------------
# clock_tree.tcl    Designed clk_core distribution and leaf clusters
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu  [expr {round($row_height * $dbu)}]

# Places a clock buffer centred on a point, on the row grid, driving a new net
proc clock_buffer {name master x y input} {
    global block db site_dbu row_dbu core_x0 core_y0
    set cell [$db findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set x [expr {$core_x0 + round(($x - [$cell getWidth] / 2 - $core_x0) / double($site_dbu)) * $site_dbu}]
    set y [expr {$core_y0 + round(($y - $core_y0) / double($row_dbu)) * $row_dbu}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $output
}

# Input pins on a net, the driver aside
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc distance {x0 y0 x1 y1} { expr {abs($x0 - $x1) + abs($y0 - $y1)} }

proc centre_distance {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    expr {hypot(([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2.0, ([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2.0)}
}

# ============================================================================
# Clock gates and sinks of clk_core
# ============================================================================

set port_net [[$block findBTerm clk_core] getNet]
set gates {}
set free_pins {}
foreach iterm [net_loads $port_net] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        lappend free_pins $iterm
    }
}
puts "clk_core: [llength $gates] clock gates, [llength $free_pins] free sinks, [llength $macro_pins] macro clock pins"

# Each gate is placed at the centroid of its registers, so that its own
# tree starts where its load is.
foreach gate $gates {
    set sum_x 0.0
    set sum_y 0.0
    set sinks [net_loads [[$gate findITerm GCLK] getNet]]
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $sinks]
    $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# ============================================================================
# Trunk to the centre and the four quadrant taps
# ============================================================================

foreach iterm [concat [lmap gate $gates { $gate findITerm CLK }] $free_pins] { $iterm disconnect }

set pin_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set center_x [expr {($core_x0 + $core_x1) / 2}]
set center_y [expr {($core_y0 + $core_y1) / 2}]
set quarter_x [expr {($core_x1 - $core_x0) / 4}]
set quarter_y [expr {($core_y1 - $core_y0) / 4}]

set root_net   [clock_buffer clock_trunk_root $clock_trunk_buffer [expr {$core_x0 + $site_dbu * 20}] $pin_y $port_net]
set center_net [clock_buffer clock_trunk_center $clock_trunk_buffer $center_x $center_y $root_net]

set taps {}
foreach {side dx} {west -1 east 1} {
    foreach {lane dy} {south -1 north 1} {
        set tap_x   [expr {$center_x + $dx * $quarter_x}]
        set tap_y   [expr {$center_y + $dy * $quarter_y}]
        set tap_net [clock_buffer clock_tap_${side}_$lane $clock_h_buffer $tap_x $tap_y $center_net]
        lappend taps [list $tap_net $tap_x $tap_y]
    }
}

# Every gate and free register hangs on its nearest tap.
proc nearest_tap {x y} {
    global taps
    set best ""
    set best_distance 1e12
    foreach tap $taps {
        lassign $tap net tap_x tap_y
        set d [distance $x $y $tap_x $tap_y]
        if {$d < $best_distance} { set best $net; set best_distance $d }
    }
    return $best
}

foreach gate $gates {
    lassign [$gate getLocation] x y
    [$gate findITerm CLK] connect [nearest_tap $x $y]
}
foreach iterm $free_pins {
    lassign [[$iterm getInst] getLocation] x y
    $iterm connect [nearest_tap $x $y]
}
detailed_placement
global_connect

# ============================================================================
# Clusters and balance
# ============================================================================

# The trunk and the taps stay as placed. The builder builds and balances
# everything below the taps, the gated branches included.
set_dont_touch [get_cells {clock_trunk_* clock_tap_*}]

# Options of the tree builder that only the place and route tool of the day
# knows come from its hook for this stage.
set ::tree_options {}
run_hook cts
clock_tree_synthesis {*}$::tree_options \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_buffer $clock_leaf_buffers \
    -sink_clustering_max_diameter $clock_cluster_span

# ============================================================================
# Series buffers on the trunk
# ============================================================================

# The builder treats the hand-placed trunk's nets as roots of their own and
# may put buffers in series on them: one at the port ahead of the trunk
# root, and behind the centre either one ahead of all four taps or one ahead
# of each of some taps. A buffer that is its net's only load delays the
# whole tree and balances nothing, and adds 20 to 30 ps of insertion delay,
# of which the port paths lose a tenth to the derates, so it is taken out.
# A buffer ahead of one tap balances that quadrant against the others. Where
# the outline's settings take those out too, the quadrants part by up to
# 25 ps and the late branches step below evens out what it can.
proc series_buffer {iterm} {
    global clock_tap_buffers_out
    set inst [$iterm getInst]
    if {!$clock_tap_buffers_out && [llength [net_loads [$iterm getNet]]] != 1} { return {} }
    if {[string match clock_* [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} { return {} }
    if {[llength [net_loads [[$inst findITerm Y] getNet]]] != 1} { return {} }
    return $inst
}

set trunk_nets [list [[$block findBTerm clk_core] getNet] [[[$block findInst clock_trunk_center] findITerm Y] getNet]]
foreach net $trunk_nets {
    set found 1
    while {$found} {
        set found 0
        foreach load [net_loads $net] {
            set inst [series_buffer $load]
            if {$inst eq ""} continue
            set output [[$inst findITerm Y] getNet]
            foreach iterm [net_loads $output] {
                set sink [$iterm getInst]
                set kept [$sink isDoNotTouch]
                $sink setDoNotTouch 0
                $iterm disconnect
                $iterm connect $net
                $sink setDoNotTouch $kept
            }
            puts "series trunk buffer taken out: [$inst getName] [[$inst getMaster] getName]"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            set found 1
            break
        }
    }
}


# ============================================================================
# Macro clock pins
# ============================================================================

# Rising clock arrival at a pin, at the slow corner, midway between early
# and late
proc slow_arrival {pin} {
    sta::redirect_string_begin
    report_arrival -scene slow -digits 3 $pin
    set text [sta::redirect_string_end]
    set head "(clk_core ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no clk_core arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Tree buffers that drive registers directly, on clk_core ahead of every gate
proc leaf_buffers {} {
    global block port_net
    set leaves {}
    foreach inst [$block getInsts] {
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        foreach iterm [net_loads $net] {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { lappend leaves $inst; break }
        }
    }
    set core_leaves {}
    foreach leaf $leaves {
        set driver $leaf
        while {[regexp {^BUF} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
            if {$net eq $port_net} { lappend core_leaves $leaf; break }
            set output [$net getFirstOutput]
            if {$output eq "NULL"} break
            set driver [$output getInst]
        }
    }
    return $core_leaves
}

# Each macro gets a buffer of its own at its clock pins, on a net of the
# way from the tap to the nearest free leaf buffer, with a smaller buffer
# ahead of it where that comes closer. Of every such net and chain, the one
# whose arrival at the macro comes closest to the registers' mean less the
# macro lead is kept, within the slew limit.
set ::clock_tree_built 1
read_sdc $timing_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# ============================================================================
# Spare flip-flops
# ============================================================================

# The builder gives the spare flip-flops, set apart in their groups, leaves
# of their own. Each is hung instead on an ungated leaf of its clock that
# drives registers within spare_leaf_reach: on clk_core the one whose
# output switches earliest at SS, so that a spare flip-flop does not set the
# late end of the clock spread, on clk_ring the nearest. A flip-flop with no
# such leaf keeps the builder's, since a longer wire raised its clock slew
# past the limit (run 25). The leaves left empty are taken out.
# Port at the root of a clock net, through buffers, or none
proc clock_port {net} {
    while {![llength [$net getBTerms]]} {
        set output [$net getFirstOutput]
        if {$output eq "NULL" || ![regexp {^BUF} [[[$output getInst] getMaster] getName]]} { return "" }
        set net [[[$output getInst] findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc ungated_leaves {port} {
    global block
    set port_net [[$block findBTerm $port] getNet]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set registers 0
        foreach iterm [net_loads $net] {
            set load [$iterm getInst]
            if {[string match SDFH* [[$load getMaster] getName]] && ![string match spare_* [$load getName]]} { incr registers }
        }
        if {!$registers} continue
        set driver $inst
        while {[regexp {^BUF} [[$driver getMaster] getName]]} {
            set input [[$driver findITerm A] getNet]
            if {$input eq $port_net} { lappend leaves $inst; break }
            set output [$input getFirstOutput]
            if {$output eq "NULL"} break
            set driver [$output getInst]
        }
    }
    return $leaves
}

# Leaves of a clock that drive spare flip-flops alone
proc spare_leaves {port} {
    global block
    set leaves {}
    foreach inst [$block getInsts] {
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set loads [net_loads $net]
        if {![llength $loads]} continue
        set spares_only 1
        foreach iterm $loads {
            if {![string match spare_*_ff* [[$iterm getInst] getName]]} { set spares_only 0; break }
        }
        if {$spares_only && [clock_port $net] eq $port} { lappend leaves $inst }
    }
    return $leaves
}

# A buffer that drives nothing goes, with its net, and so on up to the
# hand-placed trunk.
proc remove_empty_branch {net} {
    set removed 0
    while {![llength [net_loads $net]] && [llength [$net getBTerms]] == 0} {
        set buffer [[$net getFirstOutput] getInst]
        if {[string match clock_* [$buffer getName]]} break
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

set spare_flops [lmap inst [$block getInsts] { expr {[string match spare_*_ff* [$inst getName]] ? $inst : [continue]} }]
set spare_moves 0
set spare_leaves_removed 0
foreach port {clk_core clk_ring} {
    set leaves [ungated_leaves $port]
    if {![llength $leaves]} { error "no ungated leaf on $port" }
    foreach inst $spare_flops {
        set clock_pin [$inst findITerm CLK]
        set old_net [$clock_pin getNet]
        if {[clock_port $old_net] ne $port} continue
        # A flip-flop that the builder put on a register leaf keeps it when
        # that leaf is within reach. On the compact outline the builder
        # clustered spare_loop1_ff0 with registers 22.6 um from its leaf
        # (run C3), past the spare check's 20 um.
        lassign [$inst getLocation] x y
        set old_driver [$old_net getFirstOutput]
        if {$old_driver ne "NULL" && [$old_driver getInst] in $leaves} {
            lassign [[$old_driver getInst] getLocation] leaf_x leaf_y
            if {[distance $x $y $leaf_x $leaf_y] <= $spare_leaf_reach * $dbu} continue
        }
        set best ""
        set best_distance 1e18
        set best_arrival 1e18
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set d [distance $x $y $leaf_x $leaf_y]
            if {$d > $spare_leaf_reach * $dbu} continue
            if {$port ne "clk_core"} {
                if {$d < $best_distance} { set best $leaf; set best_distance $d }
                continue
            }
            set arrival [slow_arrival [sta::db_to_sta_pin [$leaf findITerm Y]]]
            if {$arrival < $best_arrival} { set best $leaf; set best_arrival $arrival }
        }
        # With no register leaf in reach, a flip-flop whose leaf stands past
        # spare_leaf_limit joins the nearest leaf of spare flip-flops in
        # reach. On run 67 the builder put spare_out1_ff1 on the band sum
        # group's leaf, 30.6 um away.
        # The limit is measured as the check measures it, between centres.
        if {$best eq "" && $old_driver ne "NULL"} {
            if {[centre_distance $inst [$old_driver getInst]] > $spare_leaf_limit * $dbu} {
                foreach leaf [spare_leaves $port] {
                    if {$leaf eq [$old_driver getInst]} continue
                    lassign [$leaf getLocation] leaf_x leaf_y
                    set d [distance $x $y $leaf_x $leaf_y]
                    if {$d <= $spare_leaf_reach * $dbu && $d < $best_distance} { set best $leaf; set best_distance $d }
                }
            }
        }
        if {$best eq ""} continue
        $clock_pin disconnect
        $clock_pin connect [[$best findITerm Y] getNet]
        incr spare_moves
        incr spare_leaves_removed [remove_empty_branch $old_net]
    }
}
puts "spare flip-flops moved to a leaf in reach: $spare_moves of [llength $spare_flops], empty clock buffers taken out: $spare_leaves_removed"

estimate_parasitics -placement
set register_times [dict values [dict get [::clock_arrival::sinks clk_core] slow]]
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set macro_target [expr {$register_mean - $macro_clock_lead}]

# Where the outline sets a bound, a macro is clocked no more than that
# ahead of its aim while any feed and chain allows it, since the earliest
# macro sets the low end of the clock spread.
set macro_floor -1e12
if {$macro_clock_early ne ""} {
    set macro_floor [expr {$macro_target - $macro_clock_early}]
}
set leaves [leaf_buffers]

# Hangs a macro's buffer, and its delay buffer for a chain of two, on a feed
proc hang_macro {index feed chain} {
    global block db
    set buffer [$block findInst clock_macro_buffer_$index]
    set delay  [$block findInst clock_macro_delay_$index]
    [$buffer findITerm A] disconnect
    [$delay findITerm A] disconnect
    if {[llength $chain] == 1} {
        [$buffer findITerm A] connect $feed
    } else {
        [$delay findITerm A] connect $feed
        [$buffer findITerm A] connect [[$delay findITerm Y] getNet]
        $delay swapMaster [$db findMaster [lindex $chain 0]]
    }
    $buffer swapMaster [$db findMaster [lindex $chain end]]
}

proc macro_arrival {index pin feed chain} {
    hang_macro $index $feed $chain
    estimate_parasitics -placement
    set sta_pin [sta::db_to_sta_pin $pin]
    list [slow_arrival $sta_pin] [get_property $sta_pin slew_max_rise]
}

set groups [dict create]
foreach entry $macro_pins {
    lassign $entry iterm net_name
    dict lappend groups [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name iterms} $groups {
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set d [distance $x $y $pin_x $pin_y]
        if {$d < $best_distance} { set best $leaf; set best_distance $d }
    }

    # Nets from the leaf's output up to the tap. The leaf's output serves a
    # macro whose way from the tap is early: lane 1's alignment macros came
    # 16 ps ahead of their aim from the leaf's input and set the low end of
    # the clock spread (run 26).
    set feeds [list [[$best findITerm Y] getNet]]
    set feed [[$best findITerm A] getNet]
    while {1} {
        lappend feeds $feed
        set driver [[$feed getFirstOutput] getInst]
        if {![regexp {^BUF} [[$driver getMaster] getName]] || [string match clock_tap_* [$driver getName]]} break
        set feed [[$driver findITerm A] getNet]
    }

    set chain [lindex $macro_clock_chains 0]
    set output [clock_buffer clock_macro_buffer_$index [lindex $chain end] $pin_x $pin_y [lindex $feeds 0]]
    foreach iterm $iterms { $iterm connect $output }
    clock_buffer clock_macro_delay_$index [lindex $chain end] $pin_x [expr {$pin_y + $row_dbu}] [lindex $feeds 0]
    set choice ""
    set choice_error 1e12
    foreach feed $feeds {
        foreach chain $macro_clock_chains {
            lassign [macro_arrival $index [lindex $iterms 0] $feed $chain] arrival slew
            set error [expr {abs($arrival - $macro_target)}]
            if {$arrival < $macro_floor} { set error [expr {$error + 1e6}] }
            if {$slew <= $macro_clock_slew && $error < $choice_error} {
                set choice [list $feed $chain $arrival]
                set choice_error $error
            }
        }
    }
    if {$choice eq ""} { error "no feed within the slew limit for $name" }
    lassign $choice feed chain arrival
    hang_macro $index $feed $chain
    if {[llength $chain] == 1} {
        set delay [$block findInst clock_macro_delay_$index]
        set delay_net [[$delay findITerm Y] getNet]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
    }
    puts [format "macro %s on %s by %s at %.1f ps, aim %.1f ps, floor %.1f ps" $name [$feed getName] [join $chain " and "] \
        $arrival $macro_target $macro_floor]
    incr index
}

# ============================================================================
# Port registers clocked apart
# ============================================================================

# Each group of port registers in port_clock_shifts gets a leaf of its own,
# on the net of its way from the tap, or behind its old leaf, with the
# chain of buffers whose arrival comes closest to its present arrival plus
# the shift, within the leaves' slew aim. A group that no buffer drives
# within the aim is split at its widest gap into groups of their own: the
# accepted-word registers of compact run C9 spread over 76 um, where a
# BUFx8 gave 63 ps of slew and the ECO's BUFx2 116 ps at SS. A port path
# has no common clock path to give back, so the shift moves its setup and
# hold slack one for one at SS.
proc group_arrival {pins} {
    estimate_parasitics -placement
    set times [lmap pin $pins { slow_arrival [sta::db_to_sta_pin $pin] }]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc group_slew {pins} {
    set slew 0.0
    foreach pin $pins {
        set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $pin] slew_max_rise])}]
    }
    return $slew
}

# Hangs one group on a leaf of its own. A group that no buffer drives within
# the slew aim is left on its old nets, and 0 is returned.
proc hang_port_leaf {name pins shift} {
    global block db port_clock_buffers clock_max_slew
    set leaf_net [[lindex $pins 0] getNet]
    set old_nets [dict create]
    foreach pin $pins { dict set old_nets $pin [$pin getNet] }
    set present [group_arrival $pins]
    set target [expr {$present + $shift}]

    # Feeds: the old leaf's output, then each net up to the tap
    set feeds [list $leaf_net]
    set feed $leaf_net
    while {1} {
        set driver [[$feed getFirstOutput] getInst]
        if {[string match clock_tap_* [$driver getName]] || ![regexp {^BUF} [[$driver getMaster] getName]]} break
        set feed [[$driver findITerm A] getNet]
        lappend feeds $feed
    }

    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set output [clock_buffer $name [lindex $port_clock_buffers 0] $x $y $leaf_net]
    foreach pin $pins { $pin disconnect; $pin connect $output }
    set buffer [$block findInst $name]

    set choice ""
    set choice_error 1e12
    foreach feed $feeds {
        foreach master $port_clock_buffers {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $feed
            $buffer swapMaster [$db findMaster $master]
            set arrival [group_arrival $pins]
            set slew [group_slew $pins]
            set error [expr {abs($arrival - $target)}]
            puts [format "  %s by %s: %.1f ps, slew %.1f ps" [$feed getName] $master $arrival $slew]
            if {$slew <= $clock_max_slew && $error < $choice_error} {
                set choice [list $feed $master $arrival]
                set choice_error $error
            }
        }
    }
    if {$choice eq ""} {
        dict for {pin net} $old_nets { $pin disconnect; $pin connect $net }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        return 0
    }
    lassign $choice feed master arrival
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    $buffer swapMaster [$db findMaster $master]
    foreach net [lsort -unique [dict values $old_nets]] { remove_empty_branch $net }
    puts [format "port leaf %s: %d registers on %s by %s at %.1f ps, were at %.1f ps, aim %.1f ps" \
        $name [llength $pins] [$feed getName] $master $arrival $present $target]
    return 1
}

# Splits a group at the widest gap between its registers, along the axis
# of its larger extent
proc split_at_widest_gap {pins} {
    set best {}
    foreach axis {0 1} {
        set sorted [lsort -integer -index 1 [lmap pin $pins { list $pin [lindex [[$pin getInst] getLocation] $axis] }]]
        for {set i 1} {$i < [llength $sorted]} {incr i} {
            set gap [expr {[lindex $sorted $i 1] - [lindex $sorted [expr {$i - 1}] 1]}]
            if {$best eq "" || $gap > [lindex $best 0]} { set best [list $gap $sorted $i] }
        }
    }
    lassign $best gap sorted i
    return [list [lmap entry [lrange $sorted 0 [expr {$i - 1}]] { lindex $entry 0 }] \
                 [lmap entry [lrange $sorted $i end] { lindex $entry 0 }]]
}

set index 0
foreach {pattern shift} $port_clock_shifts {
    set pins {}
    foreach inst [$block getInsts] {
        # The database keeps the brackets of a bus escaped.
        if {[regexp -- $pattern [string map {\\ {}} [$inst getName]]] && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend pins [$inst findITerm CLK]
        }
    }
    if {![llength $pins]} { error "no port register matches $pattern" }
    set groups [list $pins]
    while {[llength $groups]} {
        set group [lindex $groups 0]
        set groups [lrange $groups 1 end]
        if {[hang_port_leaf clock_port_buffer_$index $group $shift]} {
            puts "port registers $pattern: [llength $group] on clock_port_buffer_$index"
            incr index
            continue
        }
        if {[llength $group] < 2} { error "no buffer drives the port register of $pattern within $clock_max_slew ps of slew" }
        set groups [concat [split_at_widest_gap $group] $groups]
        puts "port registers $pattern: [llength $group] split at their widest gap"
    }
}

# ============================================================================
# Late branches
# ============================================================================

# The builder sizes each branch buffer to the smallest that meets the slew
# aim, so a branch buffer with a long load can come out a BUFx4 with 48 ps
# of delay, and the leaves below it end 30 ps or more after the registers'
# mean, where they set the late end of the clock spread (run 49: 13 align
# read registers at +33 ps, on a spread of 53.4 ps). Each leaf whose
# registers arrive later than the mean by more than the limit has the
# builder's buffer of highest output slew on its way up to a gate or tap
# upsized one step, until it is within the limit or no buffer on its way
# can grow.
proc register_leaves {} {
    global block
    set leaves {}
    foreach inst [$block getInsts] {
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set registers {}
        foreach iterm [net_loads $net] {
            set load [$iterm getInst]
            if {[string match SDFH* [[$load getMaster] getName]] && ![string match spare_* [$load getName]]} { lappend registers $iterm }
        }
        if {[llength $registers] && [clock_port $net] ne "clk_ring"} { lappend leaves [list $inst [lindex $registers 0]] }
    }
    return $leaves
}

proc branch_buffers {leaf} {
    set way {}
    set driver $leaf
    while {[regexp {^BUF} [[$driver getMaster] getName]] && ![string match clock_* [$driver getName]]} {
        lappend way $driver
        set output [[[$driver findITerm A] getNet] getFirstOutput]
        if {$output eq "NULL"} break
        set driver [$output getInst]
    }
    return $way
}

estimate_parasitics -placement
set register_times [dict values [dict get [::clock_arrival::sinks clk_core] slow]]
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set late_limit [expr {$register_mean + $clock_late_limit}]
set upsized 0
set late_leaves 0
foreach entry [register_leaves] {
    lassign $entry leaf register_pin
    set sta_pin [sta::db_to_sta_pin $register_pin]
    # A register behind a gate of the ring clock has no clk_core arrival.
    if {[catch {slow_arrival $sta_pin} arrival] || $arrival <= $late_limit} continue
    incr late_leaves
    for {set step 0} {$step < $clock_late_steps} {incr step} {
        set best ""
        set best_slew -1
        foreach buffer [branch_buffers $leaf] {
            set master [[$buffer getMaster] getName]
            set size [lsearch $clock_buffers $master]
            if {$size <= 0} continue
            set slew [get_property [sta::db_to_sta_pin [$buffer findITerm Y]] slew_max_rise]
            if {$slew > $best_slew} { set best $buffer; set best_slew $slew }
        }
        if {$best eq ""} break
        set master [[$best getMaster] getName]
        set larger [lindex $clock_buffers [expr {[lsearch $clock_buffers $master] - 1}]]
        $best swapMaster [$db findMaster $larger]
        incr upsized
        estimate_parasitics -placement
        set arrival [slow_arrival $sta_pin]
        puts [format "late leaf %s: %s %s to %s, %.1f ps against %.1f ps" [$leaf getName] [$best getName] $master $larger \
            $arrival $late_limit]
        if {$arrival <= $late_limit} break
    }
}
puts [format "late leaves: %d past %.1f ps, branch buffers upsized: %d" $late_leaves $late_limit $upsized]

detailed_placement
global_connect
