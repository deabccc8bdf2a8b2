# ----------------------------------------------------------------------------
# koel_rec_func.sdc    Functional mode constraints of koel_rec, 1.40 GHz grade
# ----------------------------------------------------------------------------

# ============================================================================
# Core clock, 1.40 GHz: setup uncertainty 3% of the period, hold 8 ps
# ============================================================================

create_clock -name clk_core -period 714 [get_ports clk_core]
set_clock_uncertainty -setup 21.42 [get_clocks clk_core]
set_clock_uncertainty -hold  8     [get_clocks clk_core]

# ============================================================================
# Ring clock, ports, scan and crossing, the same in both grades
# ============================================================================

source constraints/koel_rec_func_edges.sdc
