# ----------------------------------------------------------------------------
# global_route.tcl    laypnr repair price for the global route stage
# ----------------------------------------------------------------------------

# At 666 ps the repair stopped short of its setup margin with room left in
# the core (RSZ-9933), so a period step is priced higher than the default.
set_opt_config -area_per_period 10
