# ----------------------------------------------------------------------------
# taps.tcl    Well taps and end caps of koel_rec
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/floorplan.tcl
source flow/settings/taps.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $flow_dir/1_floorplan.odb

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x [lindex $macro_halo 0] \
    -halo_width_y [lindex $macro_halo 1]
global_connect

write_db $flow_dir/2_taps.odb
