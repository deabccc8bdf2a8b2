# ----------------------------------------------------------------------------
# detail_place.tcl    Design repair and legal placement of koel_rec
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/place.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $flow_dir/6_scan_stitch.odb
read_sdc $timing_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# Repair passes over nets under case analysis, so scan_en is freed here to
# get its buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
run_hook detail_place
repair_design

# Setup repair at placement, with ideal clocks. Hold waits for the tree.
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db  $flow_dir/7_placed.odb
write_def $flow_dir/7_placed.def
