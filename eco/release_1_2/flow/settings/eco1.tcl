# ----------------------------------------------------------------------------
# eco1.tcl    Loss-of-lock ECO settings
# ----------------------------------------------------------------------------

# ============================================================================
# Start
# ============================================================================

# Release 1.1's final database, as make rebuilds it
if {[info exists ::env(ECO1_START)]} { set eco1_start $::env(ECO1_START) }

# ============================================================================
# New cells
# ============================================================================

# Names of the new cells and nets, apart from the registers, which take the
# names that synthesis gives the patched RTL's registers
set eco1_prefix         eco1_
set eco1_net_prefix     eco1_net_
set eco1_fill_prefix    eco1_fill_

set eco1_flop           SDFHx1_ASAP7_75t_L

# Leaf buffer of the four new registers, the smallest that drives them
# within the clock slew limit
set eco1_clock_buffer   BUFx2_ASAP7_75t_L

# Rows searched above and below a cell's target for a run of fill
set eco1_search_rows    12

# ============================================================================
# Timing repair
# ============================================================================

# Setup is repaired up to release 1.1's own worst slack where that lies
# under the margin, and hold up to 0, so the repair touches only paths that
# the ECO made worse.
set eco1_setup_margin   30
set eco1_hold_margin    0
set eco1_rounds         3
