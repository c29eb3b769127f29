# ============================================================================
# load.tcl
# Final database with each corner's views and parasitics
# ============================================================================

# The corners are those of HANDOFF_CORNERS, each with its libraries in
# HANDOFF_LIBS_CORNER and its parasitics from the hand-off's own SPEF
proc load_final {} {
    define_corners {*}$::handoff_corners
    foreach corner $::handoff_corners {
        foreach lib $::env(HANDOFF_LIBS_$corner) { read_liberty -corner $corner $lib }
    }
    read_db $::handoff_db
    run_hook before_views

    foreach corner $::handoff_corners {
        read_spef -corner $corner $::build_dir/${::top}_$corner.spef
    }
    # Port budgets in the SDC follow the built tree
    set ::clock_tree_built 1
}
