# ----------------------------------------------------------------------------
# picture_eco1.tcl    Picture of the loss-of-lock ECO's area
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/final.tcl
source flow/settings/eco1.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $final_dir/$design.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Window
# ============================================================================

# The box of the ECO's cells, 4 um wider on every side
set eco_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ${eco1_prefix}* $name] || [string match {u_regs*lock_*} $name]} { lappend eco_cells $inst }
}
if {![llength $eco_cells]} { error "picture_eco1: no ECO cells in $final_dir/$design.def" }
set margin [expr {4 * $dbu}]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst $eco_cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] - $margin)}]
    set y0 [expr {min($y0, [$box yMin] - $margin)}]
    set x1 [expr {max($x1, [$box xMax] + $margin)}]
    set y1 [expr {max($y1, [$box yMax] + $margin)}]
}

# Four pixels a row, so that each cell and its neighbours stand apart
set scale  [expr {4.0 / (0.270 * $dbu)}]
set width  [expr {int(ceil(($x1 - $x0) * $scale))}]
set height [expr {int(ceil(($y1 - $y0) * $scale))}]

# ============================================================================
# Cells
# ============================================================================

set colours [dict create background {24 24 24} cell {90 90 90} edge {40 40 40} fill {45 60 45} \
    eco_fill {60 180 75} logic {230 25 75} register {255 214 0} clock {70 230 230} macro {150 75 25}]
set pixels [lrepeat [expr {$width * $height}] background]

proc paint {box kind} {
    global pixels width height scale x0 y0
    set left   [expr {max(0, int(([$box xMin] - $x0) * $scale))}]
    set right  [expr {min($width - 1, int(([$box xMax] - $x0) * $scale) - 1)}]
    set bottom [expr {max(0, int(([$box yMin] - $y0) * $scale))}]
    set top    [expr {min($height - 1, int(([$box yMax] - $y0) * $scale) - 1)}]
    for {set row $bottom} {$row <= $top} {incr row} {
        for {set column $left} {$column <= $right} {incr column} {
            set edge [expr {$column == $left && $kind in {cell fill}}]
            lset pixels [expr {($height - 1 - $row) * $width + $column}] [expr {$edge ? "edge" : $kind}]
        }
    }
}

set counts [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match ${eco1_fill_prefix}* $name]} {
        set kind eco_fill
    } elseif {[$master isFiller]} {
        set kind fill
    } elseif {[string match {u_regs*lock_*} $name]} {
        set kind register
    } elseif {$name eq "${eco1_prefix}clock_leaf"} {
        set kind clock
    } elseif {[string match ${eco1_prefix}* $name]} {
        set kind logic
    } else {
        set kind cell
    }
    dict incr counts $kind
    paint $box $kind
}
puts "cells in the window: $counts"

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
    foreach kind [lrange $pixels [expr {$row * $width}] [expr {($row + 1) * $width - 1}]] {
        append lines [binary format ccc {*}[dict get $colours $kind]]
    }
}
set png [open $::env(PICTURE_FILE) wb]
puts -nonewline $png "\x89PNG\r\n\x1a\n"
puts -nonewline $png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $png [chunk IDAT [zlib compress $lines 9]]
puts -nonewline $png [chunk IEND ""]
close $png
puts [format "picture %d x %d of x %.1f to %.1f um, y %.1f to %.1f um" $width $height \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
