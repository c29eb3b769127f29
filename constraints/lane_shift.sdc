# ============================================================================
# lane_shift.sdc
# Lane constraints in scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# Shift: every flop takes its scan input, and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# Test mode is held high while the chains shift
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Scan and functional ports
# ----------------------------------------------------------------------------

# scan_in and scan_out link the lane's chain to top-level flops, so they take
# the same budgets as the functional ports
source constraints/lane_ports.sdc
