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

run_hook cts
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_buffer $clock_leaf_buffers \
    -sink_clustering_max_diameter $clock_cluster_span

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
set register_times [dict values [dict get [::clock_arrival::sinks clk_core] slow]]
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set macro_target [expr {$register_mean - $macro_clock_lead}]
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

    # Nets from the leaf's input up to the tap
    set feeds {}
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
    puts [format "macro %s on %s by %s at %.1f ps, aim %.1f ps" $name [$feed getName] [join $chain " and "] \
        $arrival $macro_target]
    incr index
}
detailed_placement
global_connect
