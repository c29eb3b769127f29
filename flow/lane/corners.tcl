# ============================================================================
# corners.tcl
# Slow and fast corners for the stages behind the tree
# ============================================================================

# Sourced right after flow/common/setup.tcl, which then has read no Liberty
# (LIBS is empty for these stages). Setup is repaired at the slow corner and
# hold at the fast one, as sign-off judges them one corner at a time.
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)

# Prints the slacks and the clock of each corner, and stops the stage at a
# missed check. The run record's own timing checks name no corner and read
# the slow one alone, so hold at the fast corner is judged here.
proc require_slack {stage} {
    foreach corner {slow fast} {
        set setup [worst_slack -corner $corner -max]
        set hold  [worst_slack -corner $corner -min]
        puts [format "%s: %s corner, setup %+.3f ns, hold %+.3f ns, insertion %.3f ns" \
            $stage $corner $setup $hold [mean_clock_arrival core_clk $corner]]
        if {$setup < 0 || $hold < 0} { error "$stage: timing missed at the $corner corner" }
    }
}
