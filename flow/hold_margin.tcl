# ----------------------------------------------------------------------------
# hold_margin.tcl    Hold slack by endpoint under one wire model
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/final.tcl
set_thread_count $thread_count

# Database and wires of each source. The first two are what the tree and
# global route stages saw when they repaired hold. The next two put the
# same estimates on the final database, so that the netlist is that of
# the final extraction.
set sources {
    cts                 {8_cts.odb          placement}
    global_route        {9_global_route.odb global_route}
    final_placement     {12_final.odb       placement}
    final_global_route  {12_final.odb       global_route}
    final               {12_final.odb       extracted}
}
set source $::env(HOLD_SOURCE)
lassign [dict get $sources $source] database wires
set table_dir $::env(HOLD_MARGIN_DIR)
file mkdir $table_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $flow_dir/$database

# ============================================================================
# Constraints of hold repair
# ============================================================================

set ::clock_tree_built 1
read_sdc $timing_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay -min 0 {*}[at_mean_arrival clk_core] [get_ports scan_en]
set macro_cells [get_cells -hierarchical -filter "ref_name =~ fake*"]
set_clock_uncertainty -hold [expr {8 + $macro_hold_margin}] [get_pins -of_objects $macro_cells -filter "lib_pin_name =~ *clk"]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# ============================================================================
# Wires
# ============================================================================

switch $wires {
    placement    { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    extracted {
        read_spef -corner slow $final_dir/${design}_ss.spef
        read_spef -corner fast $final_dir/${design}_ff.spef
    }
}

# ============================================================================
# Slack by endpoint
# ============================================================================

proc endpoint_kind {pin} {
    if {[get_property $pin is_port]} { return port }
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} { return macro }
    if {[get_property $pin lib_pin_name] eq "SI"} { return scan }
    return data
}

set slacks [dict create]
foreach corner {slow fast} {
    foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 1e6] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {![dict exists $slacks $name]} { dict set slacks $name kind [endpoint_kind $pin] }
        dict set slacks $name $corner [get_property $path slack]
    }
}

set table [open $table_dir/hold_$source.tsv w]
puts $table "endpoint\tkind\tslack_ss_ps\tslack_ff_ps"
foreach name [lsort [dict keys $slacks]] {
    set row [dict get $slacks $name]
    if {![dict exists $row slow] || ![dict exists $row fast]} continue
    puts $table [format "%s\t%s\t%.2f\t%.2f" $name [dict get $row kind] [dict get $row slow] [dict get $row fast]]
}
close $table
puts [format "%s: %d endpoints, hold %.1f ps at SS, %.1f ps at FF" $source [dict size $slacks] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
