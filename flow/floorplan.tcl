# ----------------------------------------------------------------------------
# floorplan.tcl    Outline, rows, macros and pins of koel_rec
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $flow_dir/synth/$design.v
link_design $design
read_sdc $timing_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }
proc snap {value step} { return [expr {round($value / $step) * $step}] }

# ============================================================================
# Outline
# ============================================================================

# Cell area counts each flop at the size of its scan twin, so the outline
# holds the design as it will stand after the swap.
set cell_area  0.0
set macro_area 0.0
set unit_cells [dict create]
set unit_area  [dict create]
set unit_macro [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]

    # Units are two levels deep inside the lanes and one level elsewhere.
    set path  [split [string map {\\ {}} [$inst getName]] /]
    set depth [expr {[string match u_lane* [lindex $path 0]] ? 2 : 1}]
    set unit  [expr {[llength $path] > $depth ? [join [lrange $path 0 [expr {$depth - 1}]] /] : "(top)"}]
    foreach table {unit_area unit_macro} {
        if {![dict exists [set $table] $unit]} { dict set $table $unit 0.0 }
    }
    set table [expr {[$master isBlock] ? "unit_macro" : "unit_area"}]
    dict set $table $unit [expr {[dict get [set $table] $unit] + $area}]
    dict incr unit_cells $unit

    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    foreach {plain scan} $scan_flop_map {
        if {[string match ${plain}_* $name]} {
            set twin [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
            set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
        }
    }
    set cell_area [expr {$cell_area + $area}]
}

set report_dir $flow_dir/reports
file mkdir $report_dir
set units [open $report_dir/units.rpt w]
puts $units [format "%-24s %8s %14s %14s" unit cells "cells (um2)" "macros (um2)"]
foreach unit [lsort [dict keys $unit_cells]] {
    puts $units [format "%-24s %8d %14.1f %14.1f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit] [dict get $unit_macro $unit]]
}
close $units

# The standard's outline follows from a starting utilization, the compact's
# from the die area limit: the largest core of the aspect on the grid of
# row pairs and four sites whose die stays within it.
set pair_height [expr {2 * $row_height}]
set width_step  [expr {4 * $site_width}]
if {$core_utilization ne ""} {
    set derived_area   [expr {($cell_area + $macro_area) / $core_utilization}]
    set derived_height [snap [expr {sqrt($derived_area / $core_aspect)}] $pair_height]
    set derived_width  [snap [expr {$derived_height * $core_aspect}] $width_step]
    set rule [format "%.0f%% starting utilization" [expr {100 * $core_utilization}]]
} else {
    set pairs [expr {int(ceil(sqrt($die_area_max / $core_aspect) / $pair_height))}]
    while {$pairs > 0} {
        set derived_height [expr {$pairs * $pair_height}]
        set derived_width  [snap [expr {$derived_height * $core_aspect}] $width_step]
        set die_area [expr {($derived_width + 2 * $core_margin) * ($derived_height + 2 * $core_margin)}]
        if {$die_area <= $die_area_max} break
        incr pairs -1
    }
    set rule [format "die area at most %.0f um2, %d row pairs" $die_area_max $pairs]
}
if {$core_width eq ""}  { set core_width  $derived_width }
if {$core_height eq ""} { set core_height $derived_height }
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set die_area    [expr {($core_width + 2 * $core_margin) * ($core_height + 2 * $core_margin)}]

puts [format "outline: cells %.1f um2, macros %.1f um2, derived core %.3f x %.3f um, used core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $derived_width $derived_height $core_width $core_height [expr {100 * $utilization}]]
if {abs($core_width - $derived_width) > 0.001 || abs($core_height - $derived_height) > 0.001} {
    puts "note: the frozen core differs from the one derived by $rule"
}

set outline_report [open $report_dir/outline.rpt w]
puts $outline_report [format "%-28s %s" outline $outline]
puts $outline_report [format "%-28s %s" rule $rule]
puts $outline_report [format "%-28s %.1f" "cells, scan flops (um2)" $cell_area]
puts $outline_report [format "%-28s %.1f" "macros (um2)" $macro_area]
puts $outline_report [format "%-28s %.3f x %.3f" "derived core (um)" $derived_width $derived_height]
puts $outline_report [format "%-28s %.3f x %.3f" "core (um)" $core_width $core_height]
puts $outline_report [format "%-28s %.3f x %.3f" "die (um)" [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
puts $outline_report [format "%-28s %.1f" "die area (um2)" $die_area]
puts $outline_report [format "%-28s %.4f" "starting utilization" $utilization]
close $outline_report
if {$die_area > $die_area_max + 0.05} { error [format "die of %.1f um2 exceeds %.0f um2" $die_area $die_area_max] }

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Nearest track of a vertical layer, or the first one at or east of x
proc track_x {layer x {rule nearest}} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set best {}
    foreach track [$grid getGridX] {
        set track [microns $track]
        if {$rule eq "east" && $track < $x - 0.0005} continue
        if {$best eq "" || abs($track - $x) < abs($best - $x)} { set best $track }
    }
    return $best
}

# ============================================================================
# Macros
# ============================================================================

# A channel holds the escape of the facing pins and about five hold buffers
# for each live input (one that no tie cell drives).
proc live_inputs {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
        }
        if {!$tied} { incr count }
    }
    return $count
}

proc channel_width {insts} {
    global hold_buffers_per_input hold_buffer channel_density channel_escape site_width
    set buffer [[ord::get_db] findMaster $hold_buffer]
    set buffer_area [expr {[microns [$buffer getWidth]] * [microns [$buffer getHeight]]}]
    set inputs 0
    foreach inst $insts { incr inputs [live_inputs $inst] }
    set height [microns [[[lindex $insts 0] getMaster] getHeight]]
    set width [expr {$inputs * $hold_buffers_per_input * $buffer_area / ($channel_density * $height) + $channel_escape}]
    set width [expr {ceil($width / (4 * $site_width)) * 4 * $site_width}]
    puts [format "channel: %s, %d live inputs, %.2f um wide" [lmap inst $insts { $inst getName }] $inputs $width]
    return $width
}

# Each lane's macros, alignment delay first, by master and instance name
set lanes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_names} continue
    if {![regexp {lane(\d)} [$inst getName] -> lane]} {
        error "macro [$inst getName] belongs to no lane"
    }
    dict lappend lanes $lane [list [lsearch $macro_names $master] [$inst getName] $inst]
}

# West to east: the alignment delay pair mirrored about a shared channel,
# then the single-port macros, paired the same way where one unit holds two.
# A macro without a partner faces its own channel on the east. Backs abut.
set m4_pitch [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set band_x0 [expr {$core_x0 + [lindex $macro_band 0] * $core_width}]
set band_x1 [expr {$core_x0 + [lindex $macro_band 1] * $core_width}]
set channels {}
dict for {lane entries} $lanes {
    set insts [lmap entry [lsort -integer -index 0 [lsort -index 1 $entries]] { lindex $entry 2 }]
    set groups {}
    set index 0
    while {$index < [llength $insts]} {
        set first [lindex $insts $index]
        set second [lindex $insts [expr {$index + 1}]]
        set unit [file dirname [file dirname [$first getName]]]
        if {$second ne "" && [$first getMaster] eq [$second getMaster] && [file dirname [file dirname [$second getName]]] eq $unit} {
            lappend groups [list $first $second]
            incr index 2
        } else {
            lappend groups [list $first]
            incr index
        }
    }

    set x [snap $band_x0 $site_width]
    foreach group $groups {
        set inst [lindex $group 0]
        set height [microns [[$inst getMaster] getHeight]]
        # Macro origins sit on the M4 pitch, which puts their pins on track.
        # A north macro may so stand up to one pitch below the core edge.
        set y [expr {$lane == 0 ? floor(($core_y1 - $height) / $m4_pitch) * $m4_pitch : ceil($core_y0 / $m4_pitch) * $m4_pitch}]
        set channel [channel_width $group]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
        set box [$inst getBBox]
        set x [microns [$box xMax]]
        lappend channels [list $x [microns [$box yMin]] [expr {$x + $channel}] [microns [$box yMax]]]
        set x [expr {$x + $channel}]
        if {[llength $group] == 2} {
            # An upright macro has its pins on its west edge. It starts on the
            # next M5 track, so a V4 dropped on that track keeps its M4
            # enclosure clear of the supply stripes 48 nm inside the edge.
            set inst [lindex $group 1]
            set x [track_x M5 $x east]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
            set x [microns [[$inst getBBox] xMax]]
        }
    }
    if {$x > $band_x1} {
        puts [format "warning: lane %d macros end at %.2f um, past the band edge at %.2f um" $lane $x $band_x1]
    }
}

# Soft blockages keep global placement out of the channels and leave them
# to the hold buffers and the pin escape.
foreach box $channels {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

# ============================================================================
# Pins
# ============================================================================

# The pins come from release 1.2's layout, which the top takes pin for pin
# on the standard outline. The start holds each signal pin as one rectangle
# on one layer about its placed point, north.
set start_file [open $pin_start]
set start_text [read $start_file]
close $start_file
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $start_text -> start_dbu]} { error "$pin_start gives no units" }
if {![regexp {DIEAREA\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)} $start_text -> start_die_x start_die_y]} {
    error "$pin_start gives no die area"
}
set pins_from [string first "\nPINS " $start_text]
set pins_to   [string first "\nEND PINS" $start_text]
if {$pins_from < 0 || $pins_to < 0} { error "$pin_start has no PINS section" }

set pin_pattern {^\s*-\s+(\S+)\s.*\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*$}
set scale [expr {1.0 / $start_dbu}]
set start_pins {}
foreach entry [split [string range $start_text $pins_from $pins_to] ";"] {
    if {![regexp {^\s*-\s} $entry] || [regexp {\+\s+USE\s+(POWER|GROUND)} $entry]} continue
    if {![regexp $pin_pattern $entry -> name layer x0 y0 x1 y1 x y]} { error "unread pin in $pin_start: [string trim $entry]" }
    lappend start_pins [list $name $layer \
        [expr {($x + $x0) * $scale}] [expr {($y + $y0) * $scale}] [expr {($x + $x1) * $scale}] [expr {($y + $y1) * $scale}]]
}
set signal_ports [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] eq "SIGNAL" ? $bterm : [continue]} }]]
if {[llength $start_pins] != $signal_ports} { error "$pin_start places [llength $start_pins] pins, the design has $signal_ports signal ports" }

if {$pin_placement eq "absolute"} {
    foreach pin $start_pins {
        lassign $pin name layer x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
    puts "pins: [llength $start_pins] placed as in $pin_start"
} elseif {$pin_placement eq "share"} {
    # Each pin keeps its side and its place as a share of the core's span
    # along that side, so clk_core stays at mid-height and each scan pair
    # under its chain's column. It is then set on its layer's nearest track,
    # and pins of an edge are pushed apart in order to the start's spacing
    # of two tracks.
    set start_core_x0 $core_margin
    set start_core_y0 $core_margin
    set start_core_w  [expr {$start_die_x * $scale - 2 * $core_margin}]
    set start_core_h  [expr {$start_die_y * $scale - 2 * $core_margin}]
    set edges [dict create]
    foreach pin $start_pins {
        lassign $pin name layer x0 y0 x1 y1
        if {$x0 <= 0}                                 { set side west
        } elseif {$x1 >= $start_die_x * $scale - 0.0005} { set side east
        } elseif {$y0 <= 0}                           { set side south
        } elseif {$y1 >= $start_die_y * $scale - 0.0005} { set side north
        } else { error "pin $name of $pin_start lies on no edge" }
        if {$side in {west east}} {
            set share [expr {(($y0 + $y1) / 2 - $start_core_y0) / $start_core_h}]
            set along [expr {$core_y0 + $share * $core_height}]
        } else {
            set share [expr {(($x0 + $x1) / 2 - $start_core_x0) / $start_core_w}]
            set along [expr {$core_x0 + $share * $core_width}]
        }
        dict lappend edges "$side $layer" [list $along $name [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
    set moved_apart 0
    dict for {edge pins} $edges {
        lassign $edge side layer
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set grid [$block findTrackGrid $tech_layer]
        set tracks [lmap track [expr {$side in {west east} ? [$grid getGridY] : [$grid getGridX]}] { microns $track }]
        set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        set previous -1e9
        foreach pin [lsort -real -index 0 $pins] {
            lassign $pin along name width height
            set index [expr {round(($along - [lindex $tracks 0]) / $pitch)}]
            set least [expr {$previous + $pin_spacing_tracks}]
            if {$index < $least} { set index $least; incr moved_apart }
            set previous $index
            set along [expr {[lindex $tracks 0] + $index * $pitch}]
            switch $side {
                west  { set location [list [expr {$width / 2}] $along] }
                east  { set location [list [expr {$die_x1 - $width / 2}] $along] }
                south { set location [list $along [expr {$height / 2}]] }
                north { set location [list $along [expr {$die_y1 - $height / 2}]] }
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
        }
    }
    puts "pins: [llength $start_pins] placed by their share of each edge in $pin_start, $moved_apart moved apart"
} else {
    error "unknown pin placement $pin_placement"
}

write_db  $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
