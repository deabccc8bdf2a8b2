# ----------------------------------------------------------------------------
# write_netlist.tcl    Verilog netlist of a koel_rec layout database
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(CHECK_DB)

file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog $::env(CHECK_NETLIST)
