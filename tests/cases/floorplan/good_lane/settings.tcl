# ============================================================================
# settings.tcl
# Flow settings of a small lane-like test layout
# ============================================================================

set utilization    60
set signal_layers  {Metal2 Metal5}
