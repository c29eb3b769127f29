# ============================================================================
# settings.tcl
# Flow settings of a small lane-like test layout
# ============================================================================

set utilization    90
set signal_layers  {Metal2 TopMetal1}
