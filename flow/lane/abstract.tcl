# ============================================================================
# abstract.tcl
# Lane abstract LEF for the chip
# ============================================================================

# Every layer from Metal1 to TopMetal1 is blocked over the whole lane; the
# chip reaches the signal pins at the east and south edges, and the supply
# pins are the TopMetal1 straps
source flow/common/setup.tcl
load_stage final

write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
