# ============================================================================
# corners.tcl
# Slow and fast corners for the chip stages behind the tree
# ============================================================================

# Sourced right after flow/common/setup.tcl, whose LIBS is empty for these
# stages. Setup is repaired at the slow corner and hold at both.
define_corners slow fast
set ::flow_scenes {slow fast}
foreach lib $::env(CHIP_LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(CHIP_LIBS_FAST) { read_liberty -corner fast $lib }

# Shift mode as scenes of its own at both corners, so that repairs and slack
# reports cover it beside function mode, which stays the mode of commands
proc add_shift_scenes {} {
    foreach sdc $::shift_sdc { read_sdc -mode shift $sdc }
    define_scene shift_slow -mode shift -liberty $::env(CHIP_LIBS_SLOW)
    define_scene shift_fast -mode shift -liberty $::env(CHIP_LIBS_FAST)
    set_mode shift
    set_propagated_clock [all_clocks]
    source $::env(RC_FILE)
    run_hook after_constraints
    set_mode func
    lappend ::flow_scenes shift_slow shift_fast
}

# Worst setup and hold of each scene that the stage has, printed as STAGE's
# figures
proc report_scenes {stage} {
    foreach scene $::flow_scenes {
        puts [format "%s: %s, setup %+.3f ns, hold %+.3f ns" $stage $scene \
            [worst_slack -scene $scene -max] [worst_slack -scene $scene -min]]
    }
}
