# ----------------------------------------------------------------------------
# release_targets_eco2.toml    Release 1.4 targets judged by the project
# ----------------------------------------------------------------------------

# The ECO keeps every cell and the clock tree, so these stay release 1.3's
# (Release 1.3 Build Record, section 2)
[[target]]
figure = "slvt_share_pct"
max    = 12.1

[[target]]
figure = "clock_spread_ss_ps"
max    = 43.1

[[target]]
figure = "placed_cells"
min    = 89141
max    = 89141

# Spare groups still complete, at most 0.5% of the placed cells
[[target]]
figure = "spare_groups"
min    = 9

[[target]]
figure = "spare_share_pct"
max    = 0.5

# Release 1.1's target, open since then, reported as in release 1.3
[[target]]
figure = "uncommon_clock_path_ps"
max    = 89.35
open   = "three clock structures and their variants left it at 100 to 238 ps in release 1.1 (Clock Structure Trials, sections 3 and 4), since the worst register pairs part at a gate's root or at a tap, with two or more buffer levels below; a metal-only change keeps that structure"
