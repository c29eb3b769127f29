# ============================================================================
# chip_synth.sdc
# Chip constraints for synthesis alone
# ============================================================================

# Synthesis keeps the modules, so inner pins take hierarchical names
set res_gate u_core/u_egress/u_res_clk_gate/u_cell/GCLK

source constraints/chip_func.sdc

# Clocks stay ideal here, while the forwarded clock reaches its pin through an
# output pad as the result bytes do: its latency stands for that pad at the
# board load, so that the bytes are not built against a clock without it
set_clock_latency -source 4.5 [get_clocks res_clk]
