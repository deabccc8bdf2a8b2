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

# The core is the frozen one, on the grid of row pairs and four sites, and
# the die within its limit. Sized by the limit, one more row pair at the
# same aspect must break it.
set die [$block getDieArea]
set die_width  [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
set die_area   [expr {$die_width * $die_height}]
set pair_height [expr {2 * $row_height}]
set width_step  [expr {4 * $site_width}]
set pairs [expr {$height / $pair_height}]
set steps [expr {$width / $width_step}]
set on_grid [expr {abs($pairs - round($pairs)) < 1e-6 && abs($steps - round($steps)) < 1e-6}]
set frozen [expr {abs($width - $core_width) < 0.0005 && abs($height - $core_height) < 0.0005}]
set next_area 0.0
set largest 1
if {$core_utilization eq ""} {
    set next_height [expr {$height + $pair_height}]
    set next_width  [expr {round($next_height * $core_aspect / $width_step) * $width_step}]
    set next_area   [expr {($next_width + $die_width - $width) * ($next_height + $die_height - $height)}]
    set largest     [expr {$next_area > $die_area_max}]
}
check outline_area [expr {$on_grid && $frozen && $die_area <= $die_area_max + 0.05 && $largest}] \
    [format "die %.3f x %.3f um (%.1f um2, limit %.0f), core %d row pairs by %d sites, frozen %.3f x %.3f, one pair more %.1f um2" \
        $die_width $die_height $die_area $die_area_max [expr {round($pairs)}] [expr {round($width / $site_width)}] \
        $core_width $core_height $next_area]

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
# The standard is held to its 63% rule. An outline sized by its die area
# is held to the starting utilization that its floorplan derived.
if {$core_utilization ne ""} {
    set target $core_utilization
    set target_source "floorplan target"
} else {
    set outline_file $flow_dir/reports/outline.rpt
    if {[info exists ::env(CHECK_OUTLINE_REPORT)]} { set outline_file $::env(CHECK_OUTLINE_REPORT) }
    set handle [open $outline_file]
    set text [read $handle]
    close $handle
    if {![regexp -line {^starting utilization\s+([0-9.]+)$} $text -> target]} { error "$outline_file gives no starting utilization" }
    set target_source "derived at the floorplan"
}
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
check utilization [expr {$utilization >= $target - 0.02 && $utilization <= $target + 0.08}] \
    [format "%.1f%% of the core in cells and macros, %s %.1f%%" [expr {100 * $utilization}] $target_source [expr {100 * $target}]]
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
    # The band's west edge is rounded to the nearest site, up to half a
    # site outside the band.
    set band_slack [expr {$site_width / 2 + 0.001}]
    check "macro_band" [expr {$x0 >= $band_x0 - $band_slack && $x1 <= $band_x1 + $band_slack}] \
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

# Each edge holds the start's pins in the start's order, each centred on a
# track of its layer and at least pin_spacing_tracks from the next
set handle [open $pin_start]
set start_text [read $handle]
close $handle
set pins_from [string first "\nPINS " $start_text]
set pins_to   [string first "\nEND PINS" $start_text]
if {$pins_from < 0 || $pins_to < 0} { error "$pin_start has no PINS section" }
if {![regexp {DIEAREA\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)} $start_text -> start_die_x start_die_y]} { error "$pin_start gives no die area" }
set pin_pattern {^\s*-\s+(\S+)\s.*\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*$}

# Side of a rectangle on the die's edge, and its place along that edge
proc edge_place {x0 y0 x1 y1 die_x die_y} {
    if {$x0 <= 0}      { return [list west  [expr {($y0 + $y1) / 2.0}]] }
    if {$x1 >= $die_x} { return [list east  [expr {($y0 + $y1) / 2.0}]] }
    if {$y0 <= 0}      { return [list south [expr {($x0 + $x1) / 2.0}]] }
    if {$y1 >= $die_y} { return [list north [expr {($x0 + $x1) / 2.0}]] }
    return [list none 0]
}

set start_edges [dict create]
set start_count 0
foreach entry [split [string range $start_text $pins_from $pins_to] ";"] {
    if {![regexp {^\s*-\s} $entry] || [regexp {\+\s+USE\s+(POWER|GROUND)} $entry]} continue
    if {![regexp $pin_pattern $entry -> name layer x0 y0 x1 y1 x y]} { error "unread pin in $pin_start: [string trim $entry]" }
    lassign [edge_place [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $start_die_x $start_die_y] side along
    dict lappend start_edges $side [list $along $name]
    incr start_count
}

set placed_edges [dict create]
set off_track {}
set tracks_of [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [$box getTechLayer]
    lassign [edge_place [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$die xMax] [$die yMax]] side along
    dict lappend placed_edges $side [list $along [$bterm getName] [$layer getName]]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$side in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    if {[lsearch -exact -integer -sorted $tracks [expr {int($along)}]] < 0 || $along != int($along)} {
        lappend off_track [$bterm getName]
    }
    dict set tracks_of [$layer getName] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}
set order_faults {}
set crowded {}
foreach side {west east south north} {
    set want [lmap pin [lsort -real -index 0 [expr {[dict exists $start_edges $side] ? [dict get $start_edges $side] : {}}]] { lindex $pin 1 }]
    set pins [lsort -real -index 0 [expr {[dict exists $placed_edges $side] ? [dict get $placed_edges $side] : {}}]]
    set have [lmap pin $pins { lindex $pin 1 }]
    if {$want ne $have} {
        set at 0
        while {[lindex $want $at] eq [lindex $have $at]} { incr at }
        lappend order_faults "$side at [lindex $have $at] (start [lindex $want $at])"
    }
    for {set index 1} {$index < [llength $pins]} {incr index} {
        lassign [lindex $pins [expr {$index - 1}]] before - layer_before
        lassign [lindex $pins $index] along name layer
        if {$layer eq $layer_before && $along - $before < $pin_spacing_tracks * [dict get $tracks_of $layer] - 0.5} {
            lappend crowded $name
        }
    }
}
foreach side [dict keys $placed_edges] {
    if {$side ni {west east south north}} { lappend order_faults "[llength [dict get $placed_edges $side]] pins on no edge" }
}
check pin_order [expr {[llength $order_faults] == 0}] \
    "$start_count pins of the start, [llength $order_faults] edges out of order [lrange $order_faults 0 3]"
if {$pin_placement eq "share"} {
    check pin_tracks [expr {[llength $off_track] == 0 && [llength $crowded] == 0}] \
        "[llength $off_track] pins off their layer's tracks [lrange $off_track 0 3], [llength $crowded] closer than $pin_spacing_tracks tracks [lrange $crowded 0 3]"
}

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
