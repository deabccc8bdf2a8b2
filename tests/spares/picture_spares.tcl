# ----------------------------------------------------------------------------
# picture_spares.tcl    Final layout with the spare groups marked
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/spare.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(SPARES_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cells and memories only
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# The viewer has eight highlight colours, so the ninth group takes the first
# one again and is told apart by its label.
set index 0
foreach {group pattern clocks} $spare_groups {
    set cells {}
    foreach part [concat tie ff0 ff1 [dict keys $spare_gates]] {
        set inst [$block findInst "spare_${group}_$part"]
        if {$inst ne "NULL"} { lappend cells $inst }
    }
    if {![llength $cells]} {
        puts "no cells of group $group"
        incr index
        continue
    }
    set right -1e12
    set sum_y 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        set right [expr {max($right, [$box xMax])}]
        gui::highlight_inst [$inst getName] [expr {$index % 8}]
    }

    # Labels stand to the right, since nco0 and band_sum lie a few rows apart.
    set label_x [expr {double($right) / $dbu + 1.0}]
    set label_y [expr {$sum_y / [llength $cells] / $dbu}]
    add_label -position [list $label_x $label_y] -anchor "left center" -color white -size 18 $group
    puts [format "group %-10s %2d cells, label at (%.1f, %.1f) um" $group [llength $cells] $label_x $label_y]
    incr index
}

set die [$block getDieArea]
save_image -area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
                      [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -resolution 0.08 $::env(SPARES_PICTURE)
exit
