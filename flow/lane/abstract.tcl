# ============================================================================
# abstract.tcl
# Lane abstract and slow-corner timing view for the chip
# ============================================================================

# The view leaves out the ports' driving cell, which the chip's own cells
# replace; with it every arc would count the driver twice at the chip
set ::lane_timing_view 1

source flow/common/setup.tcl
load_stage place

run_hook before_views
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
write_timing_model -library_name ${top}_slow $build_dir/${top}_slow.lib
