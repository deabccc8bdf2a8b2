# ----------------------------------------------------------------------------
# koel_rec_func_1500.sdc    Functional mode constraints of koel_rec, 1.50 GHz grade
# ----------------------------------------------------------------------------

# ============================================================================
# Core clock, 1.50 GHz: setup uncertainty 3% of the period, hold 8 ps
# ============================================================================

create_clock -name clk_core -period 666 [get_ports clk_core]
set_clock_uncertainty -setup 19.98 [get_clocks clk_core]
set_clock_uncertainty -hold  8     [get_clocks clk_core]

# ============================================================================
# Ring clock, ports, scan and crossing, the same in both grades
# ============================================================================

source constraints/koel_rec_func_edges.sdc
