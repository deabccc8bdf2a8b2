# ----------------------------------------------------------------------------
# grid_feeds.tcl    M8 feed straps to macros that no M9 strap of a net crosses
# ----------------------------------------------------------------------------

# The core M8 and M9 straps are the block's supply pins and stay as
# release 1.2 placed them. A macro that no M9 strap of a net crosses takes
# that net's current from one core M8 strap of it, through the macro grid's
# M7 straps: lane 0's first alignment register file reached its VSS M8
# strap at one end of its M7 straps only, 16 um from their other end, and
# set the worst VSS drop (run 34). Each such macro and net gets M8 straps
# of its own in each free band between the core M8 straps, from the
# nearest M9 strap of the net across the macro's M7 straps of the net, with
# the grid's own M7 to M8 and M8 to M9 via arrays at each crossing. They are
# plain wires of the net and no pins.

# Shapes of a net on a layer as {x0 y0 x1 y1}
proc net_shapes {net layer} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

# Database units in nm, as the grid's via names give widths
proc nm {length dbu} { return [expr {round($length * 1000.0 / $dbu)}] }

# The via of the grid that joins two straps of these widths, by its name
proc grid_via {block lower_width upper_width prefix} {
    foreach via [$block getVias] {
        if {[string match "${prefix}_${lower_width}_${upper_width}_*" [$via getName]]} { return $via }
    }
    error "no grid via ${prefix}_${lower_width}_${upper_width}_* in the design"
}

proc add_feed_straps {macro_names width clearance} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set m8    [$tech findLayer M8]
    set dbu   [$block getDbUnitsPerMicron]
    set strap_width [expr {round($width * $dbu)}]
    set gap         [expr {round($clearance * $dbu)}]
    # A via array keeps this far from the end of an M7 strap.
    set end         [expr {round(0.2 * $dbu)}]
    set nets  [lmap name {VDD VSS} { $block findNet $name }]

    # Every M8 shape of both nets bounds the bands left free
    set taken {}
    foreach net $nets { foreach shape [net_shapes $net M8] { lappend taken $shape } }

    set added 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $macro_names} continue
        set box [$inst getBBox]
        set mx0 [$box xMin]; set mx1 [$box xMax]
        foreach net $nets {
            set net_name [$net getName]
            set m9 [net_shapes $net M9]
            # A strap of the net that crosses the macro feeds it from above.
            set crossing 0
            foreach s $m9 { if {[lindex $s 0] < $mx1 && [lindex $s 2] > $mx0} { set crossing 1 } }
            if {$crossing} continue

            # The macro grid's M7 straps of the net on the macro
            set m7 {}
            foreach s [net_shapes $net M7] {
                lassign $s x0 y0 x1 y1
                if {$x0 >= $mx0 && $x1 <= $mx1 && $y0 < [$box yMax] && $y1 > [$box yMin]} { lappend m7 $s }
            }
            if {![llength $m7]} { error "[$inst getName]: no M7 strap of $net_name on the macro" }
            set m7_width [expr {[lindex $m7 0 2] - [lindex $m7 0 0]}]
            set m7_low  [tcl::mathfunc::min {*}[lmap s $m7 { lindex $s 1 }]]
            set m7_high [tcl::mathfunc::max {*}[lmap s $m7 { lindex $s 3 }]]

            # The nearest M9 strap of the net
            set centre [expr {($mx0 + $mx1) / 2}]
            set source ""
            set best 1e18
            foreach s $m9 {
                set d [expr {abs(([lindex $s 0] + [lindex $s 2]) / 2 - $centre)}]
                if {$d < $best} { set best $d; set source $s }
            }
            lassign $source sx0 - sx1 -
            set x0 [tcl::mathfunc::min $sx0 {*}[lmap s $m7 { lindex $s 0 }]]
            set x1 [tcl::mathfunc::max $sx1 {*}[lmap s $m7 { lindex $s 2 }]]

            # Free bands along the M7 straps, between the M8 shapes that
            # cross the span from x0 to x1
            set edges [list [list -1e18 $m7_low]]
            foreach s $taken {
                lassign $s tx0 ty0 tx1 ty1
                if {$tx0 < $x1 && $tx1 > $x0} { lappend edges [list $ty0 $ty1] }
            }
            lappend edges [list $m7_high 1e18]
            set edges [lsort -real -index 0 $edges]
            set straps {}
            for {set i 0} {$i < [llength $edges] - 1} {incr i} {
                set low  [expr {[lindex $edges $i 1] + $gap}]
                set high [expr {[lindex $edges [expr {$i + 1}] 0] - $gap}]
                set low  [tcl::mathfunc::max $low [expr {$m7_low + $end}]]
                set high [tcl::mathfunc::min $high [expr {$m7_high - $end}]]
                # At the low end of its band, on the manufacturing grid of
                # 4 nm, so that a neighbouring macro's strap of the other
                # net finds room above it
                set y [expr {($low + 3) / 4 * 4}]
                if {$high - $y < $strap_width} continue
                # Vias to each M7 strap that the strap crosses, clear of its ends
                set joined {}
                foreach s $m7 {
                    lassign $s ax0 ay0 ax1 ay1
                    if {$y >= $ay0 + $end && $y + $strap_width <= $ay1 - $end} { lappend joined [expr {($ax0 + $ax1) / 2}] }
                }
                if {![llength $joined]} continue
                lappend straps [list $y $joined]
            }

            set via78 [grid_via $block [nm $m7_width $dbu] [nm $strap_width $dbu] via7_8]
            set via89 [grid_via $block [nm $strap_width $dbu] [nm [expr {$sx1 - $sx0}] $dbu] via8_9]
            set swire [odb::dbSWire_create $net ROUTED]
            foreach strap $straps {
                lassign $strap y joined
                set y1 [expr {$y + $strap_width}]
                odb::dbSBox_create $swire $m8 $x0 $y $x1 $y1 STRIPE
                set yc [expr {$y + $strap_width / 2}]
                odb::dbSBox_create $swire $via89 [expr {($sx0 + $sx1) / 2}] $yc STRIPE
                foreach x $joined { odb::dbSBox_create $swire $via78 $x $yc STRIPE }
                lappend taken [list $x0 $y $x1 $y1]
                incr added
            }
            puts [format "feed straps: %s %s, %d on M8 from x %.3f to %.3f um" \
                [$inst getName] $net_name [llength $straps] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
        }
    }
    return $added
}
