# ----------------------------------------------------------------------------
# cts.tcl    laypnr repair price and tree options for the cts stage
# ----------------------------------------------------------------------------

# At 666 ps the repair stopped short of its setup margin with room left in
# the core (RSZ-9933), so a period step is priced higher than the default.
set_opt_config -area_per_period 10

# The tree builder sizes leaves against the data paths unless told not
# to: at 666 ps that upsized them to BUFx8 and BUFx12f and cost 2.4 mW of
# clock power (Clock Power at 1.50 GHz, section 2), so the tree is built
# for slew and skew alone.
set ::tree_options {-no_timing}
