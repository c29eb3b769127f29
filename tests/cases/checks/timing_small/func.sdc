# ============================================================================
# func.sdc
# Constraints of the timing checks' bad case
# ============================================================================

# A 0.5 ns period, which no path of the case meets
create_clock -name core_clk -period 0.5 [get_ports clk]
set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_input_delay  -clock core_clk 0.0 [get_ports d]
set_output_delay -clock core_clk 0.0 [get_ports q]
