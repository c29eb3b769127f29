# ============================================================================
# view.tcl
# Lane timing view of one corner for the chip
# ============================================================================

# Each corner is written in a session of its own (stage view_CORNER, with
# that corner's library alone), so no view takes another corner's delays.
# The view leaves out the ports' driving cell, which the chip's own cells
# replace; with it every arc would count the driver twice at the chip.
set ::lane_timing_view 1
set ::clock_tree_built 1

source flow/common/setup.tcl
load_stage final

set corner [string range $::env(FLOW_STAGE) [string length view_] end]
run_hook before_views
source flow/scripts/cut_resistance.tcl
set_cut_resistance $::env(KIT_TECH_LEF)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_timing_model -library_name ${top}_$corner $build_dir/${top}_$corner.lib
