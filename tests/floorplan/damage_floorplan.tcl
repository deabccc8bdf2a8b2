# ----------------------------------------------------------------------------
# damage_floorplan.tcl    Damaged copies of the placed database
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(CHECK_SOURCE)

set block  [ord::get_db_block]
set damage $::env(DAMAGE)

# The first box of a pin, moved by dx and dy database units
proc move_pin {name dx dy} {
    set bpin [lindex [[$::block findBTerm $name] getBPins] 0]
    set box  [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
    lassign $shape x0 y0 x1 y1
    odb::dbBox_create $bpin $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
}

proc pin_centre {name} {
    set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

switch $damage {
    pin-order {
        # rst_core_n and adc_clip[0] trade places on the west edge.
        lassign [pin_centre rst_core_n] - first
        lassign [pin_centre {adc_clip[0]}] - second
        move_pin rst_core_n 0 [expr {$second - $first}]
        move_pin {adc_clip[0]} 0 [expr {$first - $second}]
    }
    pin-off-track {
        # scan_en half a track to the east
        move_pin scan_en 24 0
    }
    die-over-limit {
        # One more row pair on the die
        set die  [$block getDieArea]
        set pair [expr {round(2 * $row_height * [$block getDbUnitsPerMicron])}]
        $block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $pair}]]
    }
    default { error "unknown damage $damage" }
}

write_db $::env(CHECK_DB)
