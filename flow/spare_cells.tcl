# ----------------------------------------------------------------------------
# spare_cells.tcl    Spare cell groups after global placement of koel_rec
# ----------------------------------------------------------------------------

# Each group of flow/settings/spare.tcl is set among the cells of its unit,
# found by name in the globally placed database, where they stand densest.
# It holds two scan-style flip-flops with D tied low on the unit's clock
# net, which the clock tree stage hangs on a leaf, and one gate of each kind
# with every input tied low through the group's tie cell and the output
# open. The gates, the tie cell and the tie net are marked do not touch, so
# that no repair removes, resizes or buffers them. The flip-flops are left
# to the scan stitch, which links them into the chains of their clock by
# place like every other scan flop.

source flow/settings/platform.tcl
source flow/settings/spare.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $flow_dir/5_global_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

proc master {name} {
    global db
    set found [$db findMaster $name]
    if {$found eq "NULL"} { error "no cell $name" }
    return $found
}

# The net of a clock port, which every register of that clock reaches
# before the tree is built.
proc clock_net {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on port $port" }
    return [$bterm getNet]
}

# Place of a unit: the mean place of its cells in the square of the grid
# that holds most of them, so that a group stands among the unit's cells
# even where the unit is spread or lies in two clusters and its mean place
# falls where few of its cells are.
proc unit_centre {pattern} {
    global block dbu spare_grid
    set step [expr {int($spare_grid * $dbu)}]
    set bins [dict create]
    set count 0
    foreach inst [$block getInsts] {
        # The database keeps the hierarchy's separator escaped.
        if {![regexp -- $pattern [string map {\\ {}} [$inst getName]]]} continue
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend bins "[expr {$x / $step}] [expr {$y / $step}]" [list $x $y]
        incr count
    }
    if {!$count} { error "no placed cell matches $pattern" }
    set best {}
    dict for {bin members} $bins {
        if {[llength $members] > [llength $best]} { set best $members }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap member $best { lindex $member 0 }]] / [llength $best]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $best { lindex $member 1 }]] / [llength $best]}]
    return [list $x $y $count [llength $best]]
}

set placed [llength [$block getInsts]]
set spare_count 0
set spread [expr {int($spare_spread * $dbu)}]

foreach {group pattern clocks} $spare_groups {
    lassign [unit_centre $pattern] centre_x centre_y members densest

    set cells {}
    set tie [odb::dbInst_create $block [master $spare_tie] "spare_${group}_tie"]
    set tie_net [odb::dbNet_create $block "spare_${group}_tied"]
    [$tie findITerm L] connect $tie_net
    lappend cells $tie

    set index 0
    foreach clock $clocks {
        set flop [odb::dbInst_create $block [master $spare_flop] "spare_${group}_ff$index"]
        [$flop findITerm D]   connect $tie_net
        [$flop findITerm CLK] connect [clock_net $clock]
        [$flop findITerm SE]  connect $scan_enable
        lappend cells $flop
        incr index
    }

    foreach {kind cell} $spare_gates {
        set gate [odb::dbInst_create $block [master $cell] "spare_${group}_$kind"]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie_net }
        }
        $gate setDoNotTouch 1
        lappend cells $gate
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1

    # A square of cells around the centre, four to a row.
    set step [expr {$spread / 4}]
    set index 0
    foreach inst $cells {
        set x [expr {$centre_x - $spread / 2 + ($index % 4) * $step}]
        set y [expr {$centre_y - $spread / 2 + ($index / 4) * $step}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr index
    }
    incr spare_count [llength $cells]
    puts [format "spare group %-10s %2d cells at (%.3f, %.3f) um, among %d of the %d cells matching %s" \
              $group [llength $cells] [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] $densest $members $pattern]
}

set share [expr {double($spare_count) / ($placed + $spare_count)}]
puts [format "spare cells: %d in %d groups, %.3f%% of %d cells" \
          $spare_count [expr {[llength $spare_groups] / 3}] [expr {100.0 * $share}] [expr {$placed + $spare_count}]]
if {$share > $spare_share_max} { error "spare cells exceed [expr {100.0 * $spare_share_max}]% of the cells" }

write_db $flow_dir/5_spares.odb
