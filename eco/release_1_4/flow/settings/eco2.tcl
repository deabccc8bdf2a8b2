# ----------------------------------------------------------------------------
# eco2.tcl    Saturation record ECO settings
# ----------------------------------------------------------------------------

# Spare flip-flop of the groups, the flag of each lane
set eco2_flop SDFHx1_ASAP7_75t_L

# Estimates for the choice of the ID revision's input, in ps: the address
# terms through the ID gates, the inserted gate, and the wire that the
# detour through the loop0 group adds, per um, read off trials with the
# gate 11 and 22 um off the net's path (runs 41 to 47)
set eco2_id_gates 100
set eco2_gate     40
set eco2_detour   2.2
