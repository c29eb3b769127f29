# ============================================================================
# chip_layout.sdc
# Layout additions to the function-mode constraints
# ============================================================================

# A chain can link a sample-domain flop to a result-domain one: two clocks
# with no common period, which only shift mode joins, on core_clk. Should a
# layout step free scan_en, those links stay untimed in function mode.
set_false_path -from [get_clocks smp_clk] -to [get_clocks {res_clk_div res_clk}]
set_false_path -from [get_clocks {res_clk_div res_clk}] -to [get_clocks smp_clk]
