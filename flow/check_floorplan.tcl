# ----------------------------------------------------------------------------
# check_floorplan.tcl    Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl
source flow/settings/synth.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set placed $flow_dir/7_placed.odb
if {[info exists ::env(CHECK_DB)]} { set placed $::env(CHECK_DB) }
read_db $placed

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }

set failures 0
proc check {name ok detail} {
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr ::failures
    }
}

# ============================================================================
# Outline and utilization
# ============================================================================

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set width  [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set aspect [expr {$width / $height}]
check outline_aspect [expr {abs($aspect - $core_aspect) <= 0.01 * $core_aspect}] \
    [format "core %.2f x %.2f um, aspect %.3f against %.2f, long side west to east" $width $height $aspect $core_aspect]

set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
}
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
check utilization [expr {$utilization >= $core_utilization - 0.02 && $utilization <= $core_utilization + 0.08}] \
    [format "%.1f%% of the core in cells and macros, floorplan target %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
set slvt_share [expr {double($slvt) / max($cells, 1)}]
check slvt_share [expr {$slvt_share <= $slvt_share_max}] \
    [format "%d of %d cells SLVT (%.1f%%), cap %.0f%%" $slvt $cells [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]

# ============================================================================
# Macros and keep-outs
# ============================================================================

set band_x0 [expr {$core_x0 + [lindex $macro_band 0] * $width}]
set band_x1 [expr {$core_x0 + [lindex $macro_band 1] * $width}]
set soft_boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend soft_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_names} { lappend macros $inst }
}
check macro_count [expr {[llength $macros] == 10}] "[llength $macros] macros"

foreach inst $macros {
    set name   [$inst getName]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    regexp {lane(\d)} $name -> lane

    check "macro_orient" [expr {$orient in {R0 MY}}] "$name $orient (N or FN)"
    set m4_pitch [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
    set flush [expr {$lane == 0 ? $core_y1 - $y1 < $m4_pitch && $y1 <= $core_y1 : $y0 - $core_y0 < $m4_pitch && $y0 >= $core_y0}]
    check "macro_edge" $flush [format "%s lane %d, y %.2f to %.2f" $name $lane $y0 $y1]
    check "macro_band" [expr {$x0 >= $band_x0 - 0.01 && $x1 <= $band_x1 + 0.01}] \
        [format "%s x %.2f to %.2f in %.2f to %.2f" $name $x0 $x1 $band_x0 $band_x1]
    check "macro_status" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name [$inst getPlacementStatus]"

    # The pin edge (west when upright, east when flipped) faces a channel.
    # An upright macro starts on the next M5 track, up to one pitch past the
    # channel's end.
    set m5_pitch [microns [[[ord::get_db_tech] findLayer M5] getPitch]]
    set pin_x [expr {$orient eq "R0" ? $x0 : $x1}]
    set faced 0
    foreach soft $soft_boxes {
        lassign $soft bx0 by0 bx1 by1
        set east_gap [expr {$pin_x - $bx1}]
        set near [expr {$orient eq "R0" ? $east_gap > -0.01 && $east_gap < $m5_pitch : abs($bx0 - $pin_x) < 0.01}]
        if {$near && $by0 <= $y0 + 0.01 && $by1 >= $y1 - 0.01} { set faced 1 }
    }
    check "macro_channel" $faced "$name pin edge at x [format %.2f $pin_x]"

    # No standard cell inside the macro or its halo
    set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
    set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
    set keep_x0 [expr {[$box xMin] - $halo_x}]
    set keep_x1 [expr {[$box xMax] + $halo_x}]
    set keep_y0 [expr {[$box yMin] - $halo_y}]
    set keep_y1 [expr {[$box yMax] + $halo_y}]
    set intruders 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set obox [$other getBBox]
        if {[$obox xMax] > $keep_x0 && [$obox xMin] < $keep_x1 && [$obox yMax] > $keep_y0 && [$obox yMin] < $keep_y1} { incr intruders }
    }
    check "macro_keepout" [expr {$intruders == 0}] "$name, $intruders cells within the halo"
}

# ============================================================================
# Pin sides
# ============================================================================

set die [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
proc pin_side {bterm} {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box xMin] == 0} { return west }
        if {[$box xMax] == $::die_x1} { return east }
        if {[$box yMin] == 0} { return south }
        if {[$box yMax] == $::die_y1} { return north }
    }
    return none
}
set misplaced {}
set top_layer_number [[[ord::get_db_tech] findLayer [lindex $routing_layers 1]] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        adc_* - clk_core - rst_core_n { set side west }
        rp_*                          { set side east }
        ring_* - clk_ring - rst_ring_n { set side north }
        scan_*                        { set side south }
        default                       { set side unknown }
    }
    set found [pin_side $bterm]
    if {$found ne $side} { lappend misplaced "$name:$found" }
    if {$side eq "north"} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {[$box xMin] < $die_x1 / 2} { lappend misplaced "$name:north-west" }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_layer_number} { incr high_pins }
        }
    }
}
check pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 5]"

# ============================================================================
# Routing layers
# ============================================================================

check routing_layers [expr {[lindex $routing_layers 1] eq "M7" && $high_pins == 0}] \
    "signal layers [join $routing_layers -], $high_pins pin shapes above [lindex $routing_layers 1]"

# ============================================================================
# Scan chains
# ============================================================================

proc clock_source {net} {
    global clock_source_of
    if {[info exists clock_source_of($net)]} { return $clock_source_of($net) }
    set source ""
    foreach bterm [$net getBTerms] { set source [$bterm getName] }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
                    set source [clock_source [$input getNet]]
                }
            }
        }
    }
    set clock_source_of($net) $source
    return $source
}

# Pins that a net reaches through buffers and inverters, each with the
# number of inversions on the way
proc through_buffers {net {inversions 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set step [regexp {INV} $master]
            lappend loads {*}[through_buffers [[$inst findITerm Y] getNet] [expr {$inversions + $step}]]
        } else {
            lappend loads [list $iterm $inversions]
        }
    }
    return $loads
}

# The flop that drives a net, through buffers and inverters
proc driving_flop {net} {
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} { return $inst }
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} { set next [[$inst findITerm A] getNet] }
        }
        set net $next
    }
    return ""
}

set scan_flops [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set visited [dict create]
set chain_count [expr {$scan_core_chains + $scan_ring_chains}]
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [expr {$chain < $scan_core_chains ? "clk_core" : "clk_ring"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {1} {
        set next ""
        foreach load [through_buffers $net] {
            set iterm [lindex $load 0]
            if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
        }
        if {$next eq ""} break
        if {[dict exists $visited [$next getName]]} { lappend chain_faults "chain $chain loops"; break }
        dict set visited [$next getName] $chain
        if {[clock_source [[$next findITerm CLK] getNet]] ne $clock} { lappend chain_faults "[$next getName] off $clock" }
        set last $next
        set net [[$next findITerm QN] getNet]
        incr length
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set ends [expr {$last ne "" && [driving_flop [$out getNet]] eq $last}]
    if {!$ends} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
    if {$last ne ""} {
        set d_net [[$last findITerm D] getNet]
        foreach iterm [$d_net getITerms] {
            if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]] &&
                [clock_source [[[$iterm getInst] findITerm CLK] getNet]] ne $clock} {
                lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
            }
        }
        if {[llength [$d_net getBTerms]]} { lappend chain_faults "chain $chain ends on port register [$last getName]" }
    }
    puts [format "      chain %2d on %s: %d flops" $chain $clock $length]
}
set unchained [expr {[llength $scan_flops] - [dict size $visited]}]
check scan_chains [expr {[llength $chain_faults] == 0 && $unchained == 0}] \
    "$chain_count chains, [dict size $visited] of [llength $scan_flops] flops chained, [llength $chain_faults] faults [lrange $chain_faults 0 3]"

set plain [llength [lmap inst [$block getInsts] { expr {[string match DFF* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
set scan_enable_pins 0
foreach load [through_buffers [$block findNet scan_en]] {
    lassign $load iterm inversions
    if {[[$iterm getMTerm] getName] eq "SE" && $inversions % 2 == 0} { incr scan_enable_pins }
}
set clock_gates [llength [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
check scan_enable [expr {$plain == 0 && $scan_enable_pins == [llength $scan_flops] + $clock_gates}] \
    "$plain plain flops, $scan_enable_pins SE pins on scan_en for [llength $scan_flops] flops and $clock_gates clock gates"

# ============================================================================
# Verdict
# ============================================================================

puts "floorplan check: $failures failed"
if {$failures} { exit 1 }
