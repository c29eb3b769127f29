# ============================================================================
# chip_ports.sdc
# Chip derates, board loads and pps bound in every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Board drivers and loads
# ----------------------------------------------------------------------------

# Every input pad, clocks included, is driven as by the kit's strongest
# buffer, and every output pad drives a board trace and the host's pin,
# counted as the 10 pF that the result bus specifies
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# pps
# ----------------------------------------------------------------------------

# pps is asynchronous and enters through a two-flop synchronizer in timebase.
# Its wire to the first stage is bounded to 9 ns, under one core cycle, and it
# has no hold check, since its edges have no phase to the core clock.
set_max_delay 9.0 -from [get_ports pps]
set_false_path -hold -from [get_ports pps]
