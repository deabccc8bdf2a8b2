# ----------------------------------------------------------------------------
# eco.tcl    Timing ECO settings on the routed block
# ----------------------------------------------------------------------------

# ============================================================================
# Margins on extracted wires
# ============================================================================

# Setup is repaired toward the outline's margin at SS: on the standard
# 30 ps, well above the aim of 10 ps at 666 ps, since the repair stops short
# of its margin on the port paths.
# Hold was repaired to 5 ps, since the sign-off read hold at FF about
# 1.3 ps below the final stage (run 20: +1.07 against +2.4 ps) and the aim
# is 3 ps, and port paths to 6.5 ps, since the sign-off read a scan input's
# hold at FF 3.4 ps below the ECO's margin (run 31: -0.43 against +3.0 ps).
# In run 37 the sign-off read +1.9 ps at FF on an ADC input's port path
# that the router's timer read at +6.3 ps, and +2.7 ps on a register path
# read at +4.7 ps. The first comes from the port budgets' reference: the
# sign-off's helper takes a register clocked at FF 5.5 ps earlier than the
# one that the router's copy of it takes (139.0 against 144.5 ps at the
# early edge); the second from extraction, since the router's timer gave
# +2.7 ps too on the sign-off's FF parasitics. So registers take 6.5 ps
# and port paths 10 ps. The ADC inputs' offset is not fixed in sign: on run
# 52 the sign-off read their worst hold at FF 2.3 ps above the router (+5.2
# against +2.9 ps) and setup at SS 3.3 ps below (+1.9 against +5.2 ps), and
# on run 57 it read the accepted-word registers' hold at FF at +12.0 ps or
# more where the router read +6.9 ps. Paths from the ADC inputs take the
# outline's own margin (flow/settings/outline_*.tcl). Scan inputs keep
# 10 ps: with 5 ps the compact's scan_in[11] ended at +1.4 ps at FF.
# Registers take the outline's margin too, and setup is repaired toward the
# outline's margin (flow/settings/outline_*.tcl).
set eco_hold_margin      $eco_register_hold_margin
set eco_port_hold_margin 10

# Leaves of the port register groups, fastest first. The setup slack at SS
# below which a group's leaf is slowed is the outline's
# (flow/settings/outline_*.tcl).
set eco_port_clock_cells {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# Delay buffers that may stand ahead of a port leaf still short of the aim
set eco_port_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Faster masters for a hold buffer with surplus hold slack on a path short
# of setup, fastest first at SS
set eco_hold_trim_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# ============================================================================
# Rounds
# ============================================================================

# The first round takes out spare hold buffers and repairs, the others
# run only while something fails on the new wires.
set eco_rounds          3

# ============================================================================
# Macro clock buffers
# ============================================================================

# The sizes above the largest buffer at a macro's clock pins, in the
# channels between the macros (Release 1.1 Build Record, section 4). The
# largest buffer itself is the outline's (flow/settings/outline_*.tcl).
set eco_macro_clock_over_cap  {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

