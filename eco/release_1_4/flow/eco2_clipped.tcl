# ----------------------------------------------------------------------------
# eco2_clipped.tcl    Saturation record connections on the spare cells
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/eco2.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $::env(ECO2_START)
source $::env(ECO2_NETS)

# Release 1.3's timing at SS, to choose where the ID revision enters
set ::clock_tree_built 1
read_sdc $timing_sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO2_SPEF)

set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir

# ============================================================================
# Lookups
# ============================================================================

# The database keeps the hierarchy mark and brackets escaped.
proc existing_net {function} {
    global eco2_nets block
    set name [dict get $eco2_nets $function]
    foreach candidate [list $name [string map {/ \\/ [ \\[ ] \\]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    error "eco2: no net $name for $function"
}

proc find_inst {name} {
    global block
    foreach candidate [list $name [string map {/ \\/ [ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "eco2: no instance $name"
}

# A spare is free while every input is on its group's tie net and its
# output has no net. The first free cell of the master in the group is
# taken.
set taken {}
proc spare {group master} {
    global block taken
    set tie [$block findNet "spare_${group}_tied"]
    if {$tie eq "NULL"} { error "eco2: no tie net for group $group" }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match "spare_${group}_*" $name] || $name in $taken} continue
        if {[[$inst getMaster] getName] ne $master} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE CLK}} {
                if {[$iterm getNet] ne $tie} { set free 0 }
            } elseif {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "QN"} {
                if {[$iterm getNet] ne "NULL"} { set free 0 }
            }
        }
        if {$free} {
            lappend taken $name
            return $inst
        }
    }
    error "eco2: no free $master in group $group"
}

proc new_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

# Pin and net pairs; a net given by name is a new net of the change
set used {}
proc connect {role group master pins} {
    global used
    set inst [spare $group $master]
    set nets {}
    foreach {pin net} $pins {
        if {![string match *_p_odb__dbNet $net]} { set net [new_net $net] }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco2: $master has no pin $pin" }
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
        lappend nets "$pin=[$net getName]"
    }
    lappend used [list $group [$inst getName] $master $role [join $nets " "]]
    return $inst
}

proc move_load {inst_name pin net_name} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect [new_net $net_name]
}

# ============================================================================
# Flags of both lanes
# ============================================================================

# Each lane's flag takes a spare flip-flop of its group, whose QN stays on
# its scan link and is tapped. The flag holds CLIPPED itself, so QN is its
# complement.
foreach {lane group} {0 regs 1 loop1} {
    set flop [spare $group $eco2_flop]
    set clipped_n [[$flop findITerm QN] getNet]
    if {$clipped_n eq "NULL"} { error "eco2: [$flop getName] has no scan link on QN" }
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect [new_net eco2_clipped_d$lane]
    lappend used [list $group [$flop getName] $eco2_flop "flag of lane $lane" "D=eco2_clipped_d$lane QN=[$clipped_n getName]"]

    set suffix [expr {$lane ? "loop1" : "regs"}]
    connect "set of lane $lane"     $group NOR2x1_ASAP7_75t_L  [list A [existing_net run_n_$suffix] B [existing_net clip_n$lane] Y eco2_set$lane]
    connect "lock select, lane $lane" $group AND2x2_ASAP7_75t_L [list A [existing_net lane_block$lane] B [existing_net lock_offset_$suffix] Y eco2_lock_select$lane]
    connect "hold of lane $lane"    $group AOI21x1_ASAP7_75t_L [list A1 eco2_clear_write A2 eco2_lock_select$lane B $clipped_n Y eco2_hold$lane]
    connect "next flag, lane $lane" $group OA21x2_ASAP7_75t_L  [list A1 eco2_set$lane A2 eco2_hold$lane B [existing_net core_reset_n_$suffix] Y eco2_clipped_d$lane]
    connect "read of lane $lane"    $group INVx1_ASAP7_75t_L   [list A $clipped_n Y eco2_clipped$lane]
}

# ============================================================================
# Clearing write and read data, beside the read data registers
# ============================================================================

# The clearing write has over 150 ps to spare, so its request and write
# term stands in the regs group and leaves loop0's cells to the read paths.
# The loop0 group's AND2 serves the ID, so the OA21 with both A pins joined
# is the AND2 of the clearing write. The AO22 of the read stands in the regs
# group between both flags, since the router found no clean access to both
# inner pins of loop0's AO22.
connect "request and write"  regs  NAND2x1_ASAP7_75t_L [list A [existing_net request] B [existing_net write] Y eco2_request_write_n]
connect "request and write"  regs  INVx1_ASAP7_75t_L   [list A eco2_request_write_n Y eco2_request_write]
connect "clearing write"     loop0 OA21x2_ASAP7_75t_L  [list A1 eco2_request_write A2 eco2_request_write B [existing_net write_data2] Y eco2_clear_write]
connect "read strobe"        loop0 NOR2x1_ASAP7_75t_L  [list A [existing_net request_n] B [existing_net write] Y eco2_read_strobe]
connect "CLIPPED of a read"  regs  AO22x1_ASAP7_75t_L  [list A1 eco2_clipped0 A2 eco2_lock_select0 B1 eco2_clipped1 B2 eco2_lock_select1 Y eco2_read_clipped]
connect "read data bit 2"    loop0 AO21x1_ASAP7_75t_L  [list A1 eco2_read_clipped A2 eco2_read_strobe B [existing_net read_data_d2] Y eco2_read_data_d2]

# ID revision. The decoded ID read of the read mux arrives late and feeds
# long paths, so the revision decodes address 0x000 afresh from the early
# block and offset terms and the read strobe.
connect "ID address"         loop0 NAND2x1_ASAP7_75t_L [list A [existing_net register_block] B [existing_net offset_zero] Y eco2_id_select_n]
connect "ID address"         loop0 INVx1_ASAP7_75t_L   [list A eco2_id_select_n Y eco2_id_select]
connect "ID read"            loop0 OAI21x1_ASAP7_75t_L [list A1 eco2_id_select A2 eco2_id_select B eco2_read_strobe Y eco2_id_read_n]
connect "ID read"            loop0 INVx1_ASAP7_75t_L   [list A eco2_id_read_n Y eco2_id_read]

# Each candidate input gives the new function. The one taken leaves the
# most setup slack at SS, estimated from its own arrival with the detour
# that the loop0 group adds to its net, and from the address terms' arrival
# through the ID gates. Only an input that is the one load of its net is taken, since
# cut from a net of several loads the kept wiring ends where a branch left
# it, which broke end-of-line spacing to a neighbour.
proc arrival {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [list [$net getName]]] -filter "direction == output"] {
        set worst [expr {max($worst, [get_property $pin arrival_max])}]
    }
    return $worst
}

set id_arrival [expr {[tcl::mathfunc::max {*}[lmap function {register_block offset_zero request_n write} {
    arrival [existing_net $function]
}]] + $eco2_id_gates}]

proc group_centre {group} {
    global block
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match "spare_${group}_*" [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc pin_margin {inst_name pin group} {
    global id_arrival eco2_detour eco2_gate block
    set dbu [$block getDbUnitsPerMicron]
    lassign [group_centre $group] centre_x centre_y
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    set driver_x $centre_x
    set driver_y $centre_y
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { lassign [[$other getInst] getLocation] driver_x driver_y }
    }
    lassign [$inst getLocation] x y
    set detour [expr {$eco2_detour / 2.0 * (abs($driver_x - $centre_x) + abs($driver_y - $centre_y)
                                            + abs($x - $centre_x) + abs($y - $centre_y)
                                            - abs($x - $driver_x) - abs($y - $driver_y)) / $dbu}]
    set timing_pin [get_pins "[get_full_name [get_cells [list $inst_name]]]/$pin"]
    set arrival [get_property $timing_pin arrival_max]
    set required [expr {[get_property $timing_pin slack_max] + $arrival}]
    set margin [expr {$required - max($arrival + $detour, $id_arrival) - $eco2_gate}]
    puts [format "eco2: %-40s %-3s arrival %.1f required %.1f margin %.1f ps" $inst_name $pin $arrival $required $margin]
    return $margin
}

proc one_load {inst_name pin} {
    set loads 0
    foreach other [[[[find_inst $inst_name] findITerm $pin] getNet] getITerms] {
        if {[$other isInputSignal]} { incr loads }
    }
    expr {$loads == 1}
}

proc best_input {function group} {
    global eco2_nets
    set best {}
    foreach pair [dict get $eco2_nets $function] {
        lassign $pair inst_name pin
        if {![one_load $inst_name $pin]} continue
        set margin [pin_margin $inst_name $pin $group]
        if {$best eq "" || $margin > [lindex $best 2]} { set best [list $inst_name $pin $margin] }
    }
    if {$best eq ""} { error "eco2: no input of $function is the one load of its net" }
    return $best
}

proc insert_before {function role name group master pins} {
    lassign [best_input $function $group] inst_name pin margin
    puts "eco2: $role enters $inst_name/$pin"
    set iterm [[find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    connect "$role, before $inst_name/$pin" $group $master [concat $pins [list $old Y $name]]
    $iterm disconnect
    $iterm connect [new_net $name]
}

# A product term of the D pin's gate takes an OR on each of its nets, the
# latest in loop0 and the others in the regs group, when that leaves more
# margin than any single input.
proc term_margin {inst_name pins} {
    set margin {}
    foreach pin $pins {
        set pin_margin [pin_margin $inst_name $pin loop0]
        if {$margin eq "" || $pin_margin < $margin} { set margin $pin_margin }
    }
    return $margin
}

set single [best_input id_bit1_pins loop0]
set best_term {}
foreach term [dict get $eco2_nets id_bit1_terms] {
    lassign $term inst_name pins
    set margin [term_margin $inst_name $pins]
    if {$best_term eq "" || $margin > [lindex $best_term 2]} { set best_term [list $inst_name $pins $margin] }
}
if {$best_term ne "" && [lindex $best_term 2] > [lindex $single 2]} {
    lassign $best_term inst_name pins margin
    set inst [find_inst $inst_name]
    set by_net [dict create]
    foreach pin $pins {
        dict lappend by_net [[$inst findITerm $pin] getNet] $pin [pin_margin $inst_name $pin loop0]
    }
    set nets [lsort -real -index 1 [lmap {net entries} $by_net {
        list $net [tcl::mathfunc::min {*}[lmap {pin margin} $entries { set margin }]] [lmap {pin margin} $entries { set pin }]
    }]]
    set groups {loop0 regs loop1}
    set index 0
    foreach entry $nets {
        lassign $entry net margin net_pins
        set name eco2_id_bit1_$index
        puts "eco2: ID revision bit 1 enters $inst_name/[join $net_pins /] in [lindex $groups $index]"
        connect "ID revision bit 1, before $inst_name/[join $net_pins /]" [lindex $groups $index] OR2x2_ASAP7_75t_L \
            [list A eco2_id_read B $net Y $name]
        foreach pin $net_pins {
            [$inst findITerm $pin] disconnect
            [$inst findITerm $pin] connect [new_net $name]
        }
        incr index
    }
} else {
    insert_before id_bit1_pins "ID revision bit 1" eco2_id_bit1 loop0 OR2x2_ASAP7_75t_L  {A eco2_id_read B}
}
insert_before id_bit0_pins "ID revision bit 0" eco2_id_bit0 loop0 AND2x2_ASAP7_75t_L {B eco2_id_read_n A}

move_load "u_regs/bus_read_data\[2\]\$_DFFE_PP_" D eco2_read_data_d2

# ============================================================================
# Records
# ============================================================================

set report [open $report_dir/eco2_spares.tsv w]
puts $report "group\tcell\tmaster\tfunction\tpins"
foreach row $used { puts $report [join $row "\t"] }
close $report
puts "eco2: [llength $used] spare cells connected"

write_def $flow_dir/eco2_edit.def
