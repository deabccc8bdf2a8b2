# ----------------------------------------------------------------------------
# picture.tcl    Layout picture of the final koel_rec by unit group
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/final.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $final_dir/$design.def

set block [ord::get_db_block]

# ============================================================================
# Unit groups
# ============================================================================

# Group of each unit, with its colour. Lane 0 and lane 1 share a colour.
set groups {
    ports     {255 214   0}
    fir       { 66 133 244}
    memory    {245 130  48}
    tracking  { 60 180  75}
    interp    {230  25  75}
    band_sum  {240  50 230}
    ring      { 70 230 230}
}
set unit_groups {
    u_fir fir u_coef memory u_align memory u_history memory u_loop tracking
    u_halfband interp u_nco interp u_mixer interp
}
set top_groups {
    u_band_sum band_sum u_regs ring u_handshake ring u_ring_node ring
    u_core_reset ring u_ring_reset ring
}

proc unit_group {name} {
    global unit_groups top_groups
    set parts [split [string map {\\ {}} $name] /]
    if {[llength $parts] == 1} {
        return [expr {[regexp {^(hold|rebuffer|remap|load_slew|port_buffer|clk|clock|_)} $name] ? "" : "ports"}]
    }
    set top [lindex $parts 0]
    if {[string match u_lane* $top]} {
        set unit [lindex $parts 1]
        if {[dict exists $unit_groups $unit]} { return [dict get $unit_groups $unit] }
        return ""
    }
    if {[dict exists $top_groups $top]} { return [dict get $top_groups $top] }
    return ""
}

set group_of [dict create]
set open {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set name [$inst getName]
    if {[regexp {^(clkbuf|clock_macro_buffer)} $name]} continue
    set group [unit_group $name]
    if {$group eq ""} { lappend open $inst } else { dict set group_of $name $group }
}

# Buffers that repair added stand at the top level. Each takes the group
# that most of its neighbours on its nets have, a few passes over.
for {set pass 0} {$pass < 6 && [llength $open]} {incr pass} {
    set left {}
    set found {}
    foreach inst $open {
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [[$other getInst] getName]
                if {[dict exists $group_of $neighbour]} { dict incr votes [dict get $group_of $neighbour] }
            }
        }
        if {![dict size $votes]} { lappend left $inst; continue }
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        lappend found [$inst getName] $best
    }
    set group_of [dict merge $group_of $found]
    set open $left
}
puts "cells by group: [llength [dict keys $group_of]] placed in a group, [llength $open] left grey"

# ============================================================================
# Raster
# ============================================================================

# Rows are 0.27 um high and the picture is about 0.32 um a pixel, so each
# pixel takes the group that covers most of its area.
set die [$block getDieArea]
set die_width  [expr {double([$die xMax] - [$die xMin])}]
set die_height [expr {double([$die yMax] - [$die yMin])}]
set scale  [expr {1.0 / ($picture_pixel * [$block getDbUnitsPerMicron])}]
set width  [expr {int(round($die_width * $scale))}]
set height [expr {int(ceil($die_height * $scale))}]

proc cover {x0 y0 x1 y1 group weight} {
    global cover scale height width die
    set left   [expr {max(0, int(($x0 - [$die xMin]) * $scale))}]
    set right  [expr {min($width - 1, int(($x1 - [$die xMin]) * $scale))}]
    set bottom [expr {max(0, int(($y0 - [$die yMin]) * $scale))}]
    set top    [expr {min($height - 1, int(($y1 - [$die yMin]) * $scale))}]
    for {set row $bottom} {$row <= $top} {incr row} {
        for {set column $left} {$column <= $right} {incr column} {
            dict incr cover([expr {($height - 1 - $row) * $width + $column}]) $group $weight
        }
    }
}

set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    if {[$master isBlock]} { lappend macros $box; continue }
    set name [$inst getName]
    set group [expr {[dict exists $group_of $name] ? [dict get $group_of $name] : "grey"}]
    set area [expr {([$box xMax] - [$box xMin]) / 54}]
    if {$group eq "ports"} {
        # The few port registers would vanish at this scale, so they are
        # drawn a pixel larger on every side and win their pixels.
        set grow [expr {int(1.0 / $scale)}]
        cover [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] $group 1000
        continue
    }
    cover [$box xMin] [$box yMin] [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}] $group $area
}

# Memories in a darker shade of their group, with a light edge
set colours [dict create grey {95 95 95} macro {150 75 25} edge {255 190 140} background {24 24 24}]
foreach {group colour} $groups { dict set colours $group $colour }
set pixels [lrepeat [expr {$width * $height}] background]
foreach index [array names cover] {
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $cover($index)] 0]
    lset pixels $index $best
}
foreach box $macros {
    set left   [expr {int(([$box xMin] - [$die xMin]) * $scale)}]
    set right  [expr {min($width - 1, int(([$box xMax] - [$die xMin]) * $scale))}]
    set bottom [expr {int(([$box yMin] - [$die yMin]) * $scale)}]
    set top    [expr {min($height - 1, int(([$box yMax] - [$die yMin]) * $scale))}]
    for {set row $bottom} {$row <= $top} {incr row} {
        for {set column $left} {$column <= $right} {incr column} {
            set edge [expr {$row == $bottom || $row == $top || $column == $left || $column == $right}]
            lset pixels [expr {($height - 1 - $row) * $width + $column}] [expr {$edge ? "edge" : "macro"}]
        }
    }
}

# ============================================================================
# PNG
# ============================================================================

proc chunk {kind data} {
    set body $kind$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set lines ""
for {set row 0} {$row < $height} {incr row} {
    append lines \x00
    foreach group [lrange $pixels [expr {$row * $width}] [expr {($row + 1) * $width - 1}]] {
        append lines [binary format ccc {*}[dict get $colours $group]]
    }
}
set png [open $final_dir/layout.png wb]
puts -nonewline $png "\x89PNG\r\n\x1a\n"
puts -nonewline $png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $png [chunk IDAT [zlib compress $lines 9]]
puts -nonewline $png [chunk IEND ""]
close $png
puts "picture $width x $height written"
