# ----------------------------------------------------------------------------
# read_sdc.tcl    Hand-off SDC read in a plain timing session
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/cts.tcl

set handoff_dir $::env(HANDOFF_DIR)
set mode        $::env(HANDOFF_MODE)

# The typical corner is loaded, so a constraint that names a slow-corner
# library shows up as a warning.
foreach lib $typical_libs { read_liberty $lib }
read_verilog $handoff_dir/${design}_logic.v
link_design $design

puts "SDC READ BEGIN"
read_sdc $handoff_dir/${design}_$mode.sdc
puts "SDC READ END [llength [all_clocks]] clocks"
report_checks -path_delay max -group_path_count 1 -format end
