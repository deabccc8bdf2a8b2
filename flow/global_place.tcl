# ----------------------------------------------------------------------------
# global_place.tcl    Timing-driven global placement of koel_rec
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/place.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $flow_dir/4_scan.odb
read_sdc $timing_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
run_hook global_place

global_placement -timing_driven -routability_driven -density $place_density

write_db $flow_dir/5_global_place.odb
