# ============================================================================
# lane_ports.sdc
# Lane derates, port drivers, loads and budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The lane's timing view for the chip is written without the driver, since
# the chip's own cells drive these ports there
if {![info exists ::lane_timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every lane port meets a core_clk register of the crossbar, allocator or
# refinement within one cycle across the core. The far side keeps 5.0 ns (its
# clock-to-output or setup and about 2 mm of wire), which leaves the lane
# 9.708 - 5.0 - 0.3 = 4.4 ns for its own register or first stage of logic, and
# at least 0.5 ns of the far side (a register's fast clock-to-output and the
# shortest wire) counts toward hold.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$outside -max 5.0 $inputs
set_input_delay  {*}$outside -min 0.5 $inputs
set_output_delay {*}$outside -max 5.0 $outputs
set_output_delay {*}$outside -min 0.5 $outputs
