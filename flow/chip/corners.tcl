# ============================================================================
# corners.tcl
# Slow and fast corners for the chip stages behind the tree
# ============================================================================

# Sourced right after flow/common/setup.tcl, whose LIBS is empty for these
# stages. Setup is repaired at the slow corner and hold at both.
define_corners slow fast
foreach lib $::env(CHIP_LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(CHIP_LIBS_FAST) { read_liberty -corner fast $lib }
