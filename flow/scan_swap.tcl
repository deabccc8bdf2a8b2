# ----------------------------------------------------------------------------
# scan_swap.tcl    Replace every flip-flop by its scan twin
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/scan.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $flow_dir/3_grid.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# SDFH keeps D, CLK and QN of DFFHQN with the same function when SE is low.
# It has two more pins, so each flop is rebuilt under its own name. SI stays
# open until the stitch.
set swapped 0
set plain   0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    foreach {from to} $scan_flop_map {
        if {![string match ${from}_* $name]} continue
        set twin [$db findMaster [string map [list $from $to] $name]]
        set inst_name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        set attributes [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst

        set inst [odb::dbInst_create $block $twin $inst_name]
        lassign $attributes location orient status
        $inst setLocation {*}$location
        $inst setOrient $orient
        $inst setPlacementStatus $status
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    }
    if {[string match DFF* [[$inst getMaster] getName]]} { incr plain }
}
puts "scan swap: $swapped flip-flops swapped, $plain left plain"
if {$plain > 0} { error "$plain flip-flops have no scan twin" }

write_db $flow_dir/4_scan.odb
