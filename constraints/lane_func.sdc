# ============================================================================
# lane_func.sdc
# Lane constraints in function mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 9.708 [get_ports core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# Scan is off in function: the flops capture their data inputs and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# Test mode is held low in function
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Crossbar, allocator and refinement ports
# ----------------------------------------------------------------------------

source constraints/lane_ports.sdc
