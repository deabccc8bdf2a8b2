# ----------------------------------------------------------------------------
# eco2_database.tcl    Database of the routed ECO layout
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(ECO2_DEF)

write_db $flow_dir/11_eco.odb
