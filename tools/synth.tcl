# ----------------------------------------------------------------------------
# synth.tcl    Synthesis script of koel_rec
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/synth.tcl

set out_dir   $flow_dir/synth
set rtl_files $::env(RTL_FILES)
file mkdir $out_dir
set_thread_count $thread_count

# ============================================================================
# Libraries
# ============================================================================

read_liberty -dont_use $dont_use_cells {*}$slow_libs
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs

# ============================================================================
# Design
# ============================================================================

read_rtl -top $design {*}$rtl_files

# Registers stay one for one with the RTL, in the same polarity, so the scan
# swap and the equivalence proofs find every one by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay grouped for the per-unit report, with logic optimised across.
set_keep_hierarchy -all -across
set_flatten_separator /

set_tie_cells -high $tie_high -low $tie_low

# SLVT twins count 20% larger than their LVT cells. At the default of 4%
# a trial build took a third of its cells in SLVT, against the cap of 25%.
set_layout_estimate -figures {leak_price 0.2}

read_sdc -read_dir /opt/signoff $timing_sdc

# ============================================================================
# Build
# ============================================================================

synthesize -effort $synth_effort -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$design.v
report_cell_usage       > $out_dir/cells_by_unit.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area      > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt
