# ============================================================================
# lane_synth.sdc
# Lane constraints for synthesis alone
# ============================================================================

source constraints/lane_func.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The RTL passes scan_in straight to scan_out until the chain is stitched
# after placement, which removes this path; timed here, its two port budgets
# would miss the clock and slow the whole build. Sign-off never reads this file.
set_false_path -from [get_ports scan_in] -to [get_ports scan_out]
