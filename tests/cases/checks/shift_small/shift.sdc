# ============================================================================
# shift.sdc
# Constraints of the shift clock check's bad case
# ============================================================================

create_clock -name core_clk -period 40.0 [get_ports core_clk]

# The divider keeps running in shift
create_generated_clock -name res_clk_div -source [get_ports core_clk] -divide_by 4 \
    [get_pins u_core.u_egress.divider/Q]

# Test mode is held high while the chains shift
set_case_analysis 1 [get_ports test_mode]
