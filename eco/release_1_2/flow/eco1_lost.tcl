# ----------------------------------------------------------------------------
# eco1_lost.tcl    Loss-of-lock flag ECO on the routed koel_rec
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/final.tcl
source flow/settings/eco1.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners slow fast typical
foreach lib $slow_libs    { read_liberty -corner slow $lib }
foreach lib $fast_libs    { read_liberty -corner fast $lib }
foreach lib $typical_libs { read_liberty -corner typical $lib }
read_db $eco1_start
set ::clock_tree_built 1
read_sdc $timing_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay -min 0 {*}[at_mean_arrival clk_core] [get_ports scan_en]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

set report_dir $flow_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set tech_db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spef_file $flow_dir/eco1.spef

# ============================================================================
# Procedures
# ============================================================================

proc extract_wires {} {
    global extraction_rules spef_file
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef_file
    foreach corner {slow fast typical} { read_spef -corner $corner $spef_file }
}

# Setup at SS, hold at SS and FF
proc worst_slacks {} {
    list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco1: no instance $name" }
    return $inst
}

proc pin_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco1: $inst_name/$pin has no net" }
    return [$iterm getNet]
}

# Nets whose pins the ECO changed, so that their wires are routed again
set touched_nets {}
proc touch {net} {
    global touched_nets
    if {[$net getName] ni $touched_nets} { lappend touched_nets [$net getName] }
}

# One new cell: master and a list of pin and net pairs. A net given as an
# existing net object is used as it is, a name gives a new net. New nets
# take the net prefix, since a netlist may not name a cell and a net alike.
proc new_net_name {name} {
    global eco1_prefix eco1_net_prefix
    if {![string match ${eco1_prefix}* $name]} { error "eco1: net $name has no prefix" }
    return $eco1_net_prefix[string range $name [string length $eco1_prefix] end]
}

set new_cells {}
proc add_cell {name master connections} {
    global block tech_db new_cells
    set master_object [$tech_db findMaster $master]
    if {$master_object eq "NULL"} { error "eco1: no master $master" }
    set inst [odb::dbInst_create $block $master_object $name]
    if {$inst eq "NULL"} { error "eco1: cannot create $name" }
    foreach {pin net} $connections {
        if {![string match *_p_odb__dbNet $net]} {
            set net_name [new_net_name $net]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco1: $master has no pin $pin" }
        $iterm connect $net
        touch $net
    }
    lappend new_cells $name
    return $inst
}

# Moves a load pin from its net to another
proc move_pin {inst_name pin net} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc net_of {name} {
    set net [[ord::get_db_block] findNet [new_net_name $name]]
    if {$net eq "NULL"} { error "eco1: no net $name" }
    return $net
}

# ----------------------------------------------------------------------------
# Fill runs
# ----------------------------------------------------------------------------

# Free room is the fill of the routed block. Each row keeps a sorted list of
# segments, fill cells and sites that a taken fill cell left empty, and a
# new cell goes into the run of adjacent segments nearest its target.
set row_list {}
set segments [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site_width [[$row getSite] getWidth]
    lappend row_list [list $y $x [expr {$x + [$row getSiteCount] * $site_width}] $site_width [$row getOrient]]
    dict set segments $y {}
}
set row_list [lsort -integer -index 0 $row_list]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    lassign [$inst getLocation] x y
    dict lappend segments $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
}
dict for {y list} $segments { dict set segments $y [lsort -integer -index 0 $list] }
set removed_fill {}

proc place_in_fill {inst target_x target_y} {
    global row_list segments removed_fill eco1_search_rows block
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set rows [lsort -integer -index 1 [lmap row $row_list {
        list $row [expr {abs([lindex $row 0] + $height / 2 - $target_y)}]
    }]]
    set best {}
    foreach entry [lrange $rows 0 [expr {2 * $eco1_search_rows}]] {
        lassign [lindex $entry 0] y row_x0 row_x1 site_width orient
        set row_cost [lindex $entry 1]
        set run_start -1
        set run_end -1
        foreach segment [concat [dict get $segments $y] [list {-1 -1 end}]] {
            lassign $segment x0 x1 name
            if {$x0 == $run_end} {
                set run_end $x1
                continue
            }
            if {$run_start >= 0 && $run_end - $run_start >= $width} {
                set x [expr {$target_x - $width / 2}]
                set x [expr {max($run_start, min($x, $run_end - $width))}]
                set x [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
                if {$x < $run_start} { incr x $site_width }
                if {$x + $width <= $run_end} {
                    set cost [expr {abs($x + $width / 2 - $target_x) + $row_cost}]
                    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y $orient] }
                }
            }
            set run_start $x0
            set run_end $x1
        }
    }
    if {$best eq ""} { error "eco1: no fill run for [$inst getName]" }
    lassign $best cost x y orient

    # Take out the fill under the cell and keep the sites it leaves empty
    set kept {}
    foreach segment [dict get $segments $y] {
        lassign $segment x0 x1 name
        if {$x1 <= $x || $x0 >= $x + $width} {
            lappend kept $segment
            continue
        }
        if {$name ne "empty"} {
            lappend removed_fill $name
            odb::dbInst_destroy [$block findInst $name]
        }
        if {$x0 < $x} { lappend kept [list $x0 $x empty] }
        if {$x1 > $x + $width} { lappend kept [list [expr {$x + $width}] $x1 empty] }
    }
    dict set segments $y [lsort -integer -index 0 $kept]

    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Mean location of a list of instances' origins, in database units
proc centre {names} {
    set sum_x 0
    set sum_y 0
    foreach name $names {
        lassign [[find_inst $name] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]
}

# ============================================================================
# Existing registers
# ============================================================================

set status_regs  [lmap bit {0 1} { set name "u_regs/bus_status\[$bit\]\$_DFFE_PP_" }]
set read_reg     "u_regs/bus_read_data\[1\]\$_DFFE_PP_"
set request_reg  "u_handshake/bus_request\$_SDFF_PP0_"
set write_reg    "u_handshake/bus_write\$_DFFE_PP_"
set data_reg     "u_handshake/bus_write_data\[1\]\$_DFFE_PP_"
set reset_reg    "u_core_reset/rst\[4\]\$_DFF_P_"
set address_regs [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} { set name "u_handshake/bus_address\[$bit\]\$_DFFE_PP_" }]
set lock_regs    [lmap lane {0 1} { set name "u_lane$lane/u_loop/stat_lock\$_SDFFE_PP0P_" }]

# Each register has QN alone, so the logic below starts from inverted values.
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    set address_n($bit) [pin_net [lindex $address_regs $bit] QN]
}
set request_n [pin_net $request_reg QN]
set write_n   [pin_net $write_reg QN]
set data1_n   [pin_net $data_reg QN]
set reset_n   [pin_net $reset_reg QN]
foreach lane {0 1} { set lock_n($lane) [pin_net [lindex $lock_regs $lane] QN] }

set register_leaf [pin_net [lindex $status_regs 0] CLK]
set scan_enable [pin_net [lindex $status_regs 0] SE]
set scan_in     [pin_net [lindex $status_regs 0] SI]

set p $eco1_prefix
set started [clock seconds]
set entry_masters [dict create]
foreach inst [$block getInsts] { dict set entry_masters [$inst getName] [[$inst getMaster] getName] }
extract_wires
set entry_slacks [worst_slacks]
global_route -start_incremental

# ============================================================================
# Address decode, beside the capture registers
# ============================================================================

# Lane 0 LOCK is address 0x110 and lane 1 LOCK 0x210.
add_cell ${p}low_high AND5x1_ASAP7_75t_L [list A $address_n(11) B $address_n(10) C $address_n(7) D $address_n(6) E $address_n(5) Y ${p}low_high]
add_cell ${p}low_low  AND4x1_ASAP7_75t_L [list A $address_n(3) B $address_n(2) C $address_n(1) D $address_n(0) Y ${p}low_low]
add_cell ${p}low_n    NAND2x1_ASAP7_75t_L [list A ${p}low_high B ${p}low_low Y ${p}low_n]
add_cell ${p}offset   NOR2x1_ASAP7_75t_L [list A ${p}low_n B $address_n(4) Y ${p}offset]
add_cell ${p}block0   INVx1_ASAP7_75t_L [list A $address_n(8) Y ${p}address8]
add_cell ${p}block1   INVx1_ASAP7_75t_L [list A $address_n(9) Y ${p}address9]
add_cell ${p}select0  NAND3x1_ASAP7_75t_L [list A ${p}offset B $address_n(9) C ${p}address8 Y ${p}select0_n]
add_cell ${p}select1  NAND3x1_ASAP7_75t_L [list A ${p}offset B ${p}address9 C $address_n(8) Y ${p}select1_n]

# Write and read of LOCK, without the request
add_cell ${p}write    INVx1_ASAP7_75t_L [list A $write_n Y ${p}write]
add_cell ${p}lock_write AO21x1_ASAP7_75t_L [list A1 ${p}select0_n A2 ${p}select1_n B $write_n Y ${p}lock_write_n]
foreach lane {0 1} {
    add_cell ${p}clear_select$lane OR3x1_ASAP7_75t_L [list A $write_n B ${p}select${lane}_n C $data1_n Y ${p}clear_select${lane}_n]
    add_cell ${p}read_select$lane  NOR2x1_ASAP7_75t_L [list A ${p}write B ${p}select${lane}_n Y ${p}read_select$lane]
}

# ============================================================================
# Clock of the new registers
# ============================================================================

# The new registers take a leaf buffer of their own on the branch that feeds
# the register block's leaf. Joined to that leaf, they lengthened its wire
# and delayed its 25 sinks by up to 4 ps, which ate the hold slack of scan
# paths into them (Release 1.2 Build Record, section 3).
set leaf_driver [lindex [lmap iterm [$register_leaf getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
}] 0]
set branch [pin_net [[$leaf_driver getInst] getName] A]
add_cell ${p}clock_leaf $eco1_clock_buffer [list A $branch Y ${p}clock]
set core_clock [net_of ${p}clock]
$core_clock setSigType CLOCK

# ============================================================================
# LOST registers of each lane
# ============================================================================

# The database keeps synthesis's flat names with the hierarchy mark and
# brackets escaped, and the new registers must match them.
proc flat_name {name} {
    string map {/ \\/ [ \\[ ] \\]} $name
}

foreach lane {0 1} {
    set previous [flat_name "u_regs/lock_previous\[$lane\]\$_SDFF_PP0_"]
    set lost     [flat_name "u_regs/lock_lost\[$lane\]\$_SDFF_PP0_"]
    add_cell ${p}lock$lane      INVx1_ASAP7_75t_L [list A $lock_n($lane) Y ${p}lock$lane]
    add_cell ${p}previous_d$lane AND2x2_ASAP7_75t_L [list A $reset_n B ${p}lock$lane Y ${p}previous_d$lane]
    add_cell $previous $eco1_flop [list CLK $core_clock D ${p}previous_d$lane SE $scan_enable QN ${p}previous${lane}_n]
    add_cell ${p}fall$lane      NOR2x1_ASAP7_75t_L [list A ${p}previous${lane}_n B ${p}lock$lane Y ${p}fall$lane]
    add_cell ${p}clear$lane     NOR2x1_ASAP7_75t_L [list A $request_n B ${p}clear_select${lane}_n Y ${p}clear$lane]
    add_cell ${p}keep$lane      NOR2x1_ASAP7_75t_L [list A ${p}lost${lane}_n B ${p}clear$lane Y ${p}keep$lane]
    add_cell ${p}lost_d$lane    OA21x2_ASAP7_75t_L [list A1 ${p}fall$lane A2 ${p}keep$lane B $reset_n Y ${p}lost_d$lane]
    add_cell $lost $eco1_flop [list CLK $core_clock D ${p}lost_d$lane SE $scan_enable QN ${p}lost${lane}_n]
    add_cell ${p}lost$lane      INVx1_ASAP7_75t_L [list A ${p}lost${lane}_n Y ${p}lost$lane]
    add_cell ${p}read_lost$lane OAI21x1_ASAP7_75t_L [list A1 ${p}lost$lane A2 ${p}fall$lane B ${p}read_select$lane Y ${p}read_lost${lane}_n]
}

# ============================================================================
# Read data bit 1 and write status
# ============================================================================

# A LOCK read returns LOST in bit 1, where the old logic gives 0.
add_cell ${p}read_lost AOI21x1_ASAP7_75t_L [list A1 ${p}read_lost0_n A2 ${p}read_lost1_n B $request_n Y ${p}read_lost]
set read_d [pin_net $read_reg D]
add_cell ${p}read_d OR2x2_ASAP7_75t_L [list A $read_d B ${p}read_lost Y ${p}read_d]
move_pin $read_reg D [net_of ${p}read_d]

# A LOCK write is answered done, where the old logic gives failed.
foreach bit {0 1} {
    set register [lindex $status_regs $bit]
    set status_d [pin_net $register D]
    add_cell ${p}status_d$bit OA21x2_ASAP7_75t_L [list A1 $request_n A2 ${p}lock_write_n B $status_d Y ${p}status_d$bit]
    move_pin $register D [net_of ${p}status_d$bit]
}

# ============================================================================
# Scan chain
# ============================================================================

# The new registers join the chain just ahead of bus_status[0].
set chain [list "u_regs/lock_previous\[0\]\$_SDFF_PP0_" "u_regs/lock_lost\[0\]\$_SDFF_PP0_" \
                "u_regs/lock_previous\[1\]\$_SDFF_PP0_" "u_regs/lock_lost\[1\]\$_SDFF_PP0_"]
set link $scan_in
foreach register $chain {
    [[find_inst $register] findITerm SI] connect $link
    touch $link
    set link [pin_net $register QN]
}
move_pin [lindex $status_regs 0] SI $link

# ============================================================================
# Hold buffer made spare
# ============================================================================

# The four new gates on the core reset register's output slow that net, so
# the hold buffer that release 1.1's repair put on its scan link is no
# longer needed (7 ps of hold at FF without it): its load goes back on the
# net, and the buffer and its net are taken out (Release 1.2 Build Record,
# section 3).
set removed_cells {}
foreach iterm [$reset_n getITerms] {
    set inst [$iterm getInst]
    if {![string match hold* [$inst getName]] || [$iterm isOutputSignal]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set buffered [pin_net [$inst getName] Y]
    foreach load [$buffered getITerms] {
        if {[$load getInst] eq $inst} continue
        $load disconnect
        $load connect $reset_n
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $buffered
}
if {[llength $removed_cells] != 1} { error "eco1: expected one hold buffer on [$reset_n getName], found [llength $removed_cells]" }
touch $reset_n

# ============================================================================
# Placement
# ============================================================================

# Each cell goes to the fill run nearest the mean of the cells that it
# connects to, taken in order, so that earlier new cells count. Clock, scan
# enable and reset nets reach across the die and are left out.
proc connected_centre {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 12} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
            if {[[$other getMTerm] getSigType] eq "CLOCK"} continue
            lappend names [$other_inst getName]
        }
    }
    if {$names eq ""} { error "eco1: [$inst getName] has no placed neighbour" }
    centre [lsort -unique $names]
}

# The gates in front of the read data and status registers lengthen paths
# that already run from the staged registers, so they sit at the register.
set at_register [dict create ${p}read_d $read_reg ${p}status_d0 [lindex $status_regs 0] ${p}status_d1 [lindex $status_regs 1]]
foreach name $new_cells {
    if {$name eq "${p}clock_leaf"} continue
    set inst [find_inst $name]
    if {[dict exists $at_register $name]} {
        lassign [centre [list [dict get $at_register $name]]] x y
    } else {
        lassign [connected_centre $inst] x y
    }
    place_in_fill $inst $x $y
}
place_in_fill [find_inst ${p}clock_leaf] {*}[centre $chain]
global_connect

foreach name $touched_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# The new nets keep a free track to each side. Beside the west taps'
# branches, their coupling delayed a capture clock and took hold slack from
# paths that the ECO does not touch (Release 1.2 Build Record, section 7).
create_ndr -name eco1_spaced -spacing {M2:M7 *2}
foreach net [$block getNets] {
    if {[string match ${eco1_net_prefix}* [$net getName]]} {
        assign_ndr -ndr eco1_spaced -net [$net getName]
    }
}

# ============================================================================
# Route, fill and repair
# ============================================================================

proc route_round {round} {
    global report_dir routing_layers detail_route_iterations fill_cells eco1_fill_prefix
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer [lindex $routing_layers 0] \
        -top_routing_layer [lindex $routing_layers 1] \
        -droute_end_iter $detail_route_iterations \
        -output_drc $report_dir/eco1_route_drc_$round.rpt
    run_hook detail_route
    extract_wires
}

route_round 1
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/eco1_setup_routed.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $report_dir/eco1_hold_routed.rpt

# Buffers that the repair adds go into fill like the logic.
proc place_repair_buffers {before} {
    global block
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        lassign [$inst getLocation] x y
        place_in_fill $inst $x $y
        lappend ::repair_cells [$inst getName]
    }
}

# Setup is mended by threshold swaps alone, which keep every cell's place
# and outline, so no existing cell moves.
set repair_cells {}
for {set round 2} {$round <= $eco1_rounds} {incr round} {
    lassign [worst_slacks] setup_ss hold_ss hold_ff
    lassign $entry_slacks entry_setup entry_hold_ss entry_hold_ff
    set setup_margin [expr {min($eco1_setup_margin, $entry_setup)}]
    set setup_short [expr {$setup_ss < $setup_margin}]
    set hold_short  [expr {min($hold_ss, $hold_ff) < $eco1_hold_margin}]
    puts [format "eco1 round %d: setup %.1f ps at SS, hold %.1f ps at SS, %.1f ps at FF" $round $setup_ss $hold_ss $hold_ff]
    if {!$setup_short && !$hold_short} break

    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    global_route -start_incremental
    if {$setup_short} { repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -match_cell_footprint }
    if {$hold_short}  { repair_timing -hold -hold_margin $eco1_hold_margin }
    place_repair_buffers $before
    route_round $round
}

filler_placement -prefix $eco1_fill_prefix $fill_cells
global_connect
extract_wires

# ============================================================================
# Reports
# ============================================================================

set exit_slacks [worst_slacks]
detailed_route -check_only -output_drc $report_dir/eco1_drc.rpt
set report [open $report_dir/eco1_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
check_placement -verbose

set fill_added 0
foreach inst [$block getInsts] {
    if {[string match ${eco1_fill_prefix}* [$inst getName]]} { incr fill_added }
}

set summary [open $report_dir/eco1_summary.rpt w]
puts $summary [format "%-10s %10s %10s %10s" "" "setup SS" "hold SS" "hold FF"]
puts $summary [format "%-10s %10.1f %10.1f %10.1f" "on entry" {*}$entry_slacks]
puts $summary [format "%-10s %10.1f %10.1f %10.1f" "on exit" {*}$exit_slacks]
puts $summary ""
puts $summary [format "logic cells added      %4d" [llength $new_cells]]
puts $summary [format "repair cells added     %4d" [llength $repair_cells]]
puts $summary [format "cells removed          %4d  %s" [llength $removed_cells] [join $removed_cells]]
puts $summary [format "fill cells removed     %4d" [llength $removed_fill]]
puts $summary [format "fill cells added       %4d" $fill_added]
puts $summary [format "nets with new pins     %4d" [llength $touched_nets]]
puts $summary "router violations $violations"
puts $summary [format "run time %d s" [expr {[clock seconds] - $started}]]
close $summary
puts [read [open $report_dir/eco1_summary.rpt]]

set cells [open $report_dir/eco1_cells.tsv w]
puts $cells "cell\tmaster\tx_um\ty_um\tkind"
foreach name [concat $new_cells $repair_cells] {
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    set kind [expr {$name in $new_cells ? "logic" : "repair"}]
    puts $cells [format "%s\t%s\t%.3f\t%.3f\t%s" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $kind]
}
close $cells

set resized [open $report_dir/eco1_resized.tsv w]
puts $resized "cell\tbefore\tafter"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $entry_masters $name]} continue
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $entry_masters $name]} { puts $resized "$name\t[dict get $entry_masters $name]\t$master" }
}
close $resized

set nets [open $report_dir/eco1_touched_nets.txt w]
puts $nets [join [lsort -dictionary $touched_nets] \n]
close $nets

set fill [open $report_dir/eco1_removed_fill.txt w]
puts $fill [join [lsort -dictionary $removed_fill] \n]
close $fill

file delete $spef_file
if {$violations > 0} { error "eco1: $violations router violations" }
write_db $flow_dir/11_eco.odb
