# ============================================================================
# chip_shift.sdc
# Chip constraints in scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

# In test mode the sample and result registers run on core_clk through their
# clock muxes, so core_clk is the only clock that reaches a register
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# ----------------------------------------------------------------------------
# Result clocks
# ----------------------------------------------------------------------------

# The gate's output pin by its name in the flat netlist; synthesis, which
# keeps the modules, gives its own name first
if {![info exists res_gate]} { set res_gate u_core.u_egress.u_res_clk_gate.u_cell/GCLK }

# The divider keeps running and drives the res_clk pad alone
create_generated_clock -name res_clk_div -source [get_ports core_clk] -divide_by 4 \
    [get_pins $res_gate]
create_generated_clock -name res_clk -source [get_pins $res_gate] \
    -divide_by 1 [get_ports res_clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# Shift: every flop takes its scan input, and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# Test mode is held high while the chains shift, so core_clk clocks every domain
set_case_analysis 1 [get_ports test_mode]

# The tester holds reset released while the chains shift
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source constraints/chip_ports.sdc

# The tester drives every input at most 10 ns after the core_clk edge and
# holds it 2 ns, and strobes every output 10 ns before the next edge
set tester_inputs [get_ports {smp_data* res_ready scan_in*}]
set tester_outputs [get_ports {smp_credit res_data* irq ovf busy scan_out*}]
set_input_delay  -clock core_clk -max 10.0 $tester_inputs
set_input_delay  -clock core_clk -min 2.0  $tester_inputs
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0  $tester_outputs
