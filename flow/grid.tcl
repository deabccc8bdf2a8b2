# ----------------------------------------------------------------------------
# grid.tcl    Power grid of koel_rec from M1 rails to M9
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/floorplan.tcl
source flow/settings/grid.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $flow_dir/2_taps.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

# M8 and M9 carry the block pins, at the pitch of the straps above it. The
# offsets and the net of the first strap are the outline's, which fix how
# many straps of each net fit.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -pitch $grid_m5_pitch -offset [expr {$grid_m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -pitch $grid_m6_pitch -offset [expr {$grid_m6_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $grid_m7_width -pitch $grid_m7_pitch -offset [expr {$grid_m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $grid_m8_width -pitch $grid_m8_pitch -offset $grid_m8_offset -starts_with $grid_m8_first
add_pdn_stripe -grid core -layer M9 -width $grid_m9_width -pitch $grid_m9_pitch -offset $grid_m9_offset -starts_with $grid_m9_first

# The default via arrays break V6 spacing and the M8 to M9 cut rules, so
# those two connections get wider cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Macro grid
# ============================================================================

# The register files draw about eight times the core's mean power density.
# Dense M5 straps tap each M4 supply stripe of a macro, and M7 straps join
# them to the core M6 and M8. The core M6 runs on over the macros, because
# it carries their current sideways from the M9 straps.
define_pdn_grid -name macros -macro -cells $macro_names -voltage_domains CORE -halo $macro_halo
add_pdn_stripe  -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 4}]
add_pdn_stripe  -grid macros -layer M7 -width $macro_m7_width -pitch $macro_m7_pitch -offset $macro_m7_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# ============================================================================
# Feed straps
# ============================================================================

# Each macro that no M9 strap of a net crosses gets M8 straps of that net
# from the nearest M9 strap (flow/grid_feeds.tcl). Trial on run 34's
# routed layout with the sign-off's own drop solver: VSS 15.2 to 9.7 mV,
# VDD 17.1 to 15.3 mV at 666 ps (Macro Feed Straps, section 2).
source flow/grid_feeds.tcl
puts "feed straps added: [add_feed_straps $macro_names $feed_strap_width $feed_strap_clearance]"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/3_grid.odb
