# ============================================================================
# abstract.tcl
# Lane abstract LEF for the chip
# ============================================================================

source flow/common/setup.tcl
load_stage place

write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
