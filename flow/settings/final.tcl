# ----------------------------------------------------------------------------
# final.tcl    Final database, hand-off views and picture settings
# ----------------------------------------------------------------------------

# ============================================================================
# Hand-off
# ============================================================================

set final_dir           $flow_dir/final
set final_corners       {ss slow tt typical ff fast}

# Signoff's bound on a port register's clock arrival from the mean:
# 5% of the period or 30 ps, whichever is larger
set port_skew_share     0.05
set port_skew_floor     30
set clock_slew_limit    60

# ============================================================================
# Picture
# ============================================================================

# One scale for every outline, so that their pictures compare: the
# standard's die is 640 pixels wide.
set picture_pixel       0.32265
