# ----------------------------------------------------------------------------
# views.tcl    LEF abstract and Liberty view of one corner
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/cts.tcl
source flow/settings/final.tcl
set_thread_count $thread_count

# One corner a session: with several loaded, every view would get the slow
# clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set libraries [dict get {ss slow_libs tt typical_libs ff fast_libs} $corner]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [set $libraries] { read_liberty $lib }
read_db $flow_dir/12_final.odb

# The model would count the input driver's delay into every arc, so the
# views are timed from the constraints without set_driving_cell.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $timing_sdc
set_propagated_clock [all_clocks]
write_sdc $final_dir/${design}_views.sdc
read_spef $final_dir/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $final_dir/${design}_$corner.lib
if {$corner eq [lindex $final_corners 0]} {
    write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
}
