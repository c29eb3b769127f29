# ============================================================================
# pnr_hooks.tcl
# Layout steps that only the router's own commands offer
# ============================================================================

# Timing, repairs and reports foretell the sign-off timer's reading, and
# repairs keep the port buffers that sign-off asks for
proc hook_after_constraints {} {
    set_signoff_aim
    set_opt_config -keep_port_buffers 1
}

# The checks by which a stage's run record ends
proc hook_stage_checks {args} {
    check_run $args
}

# Timing views carry the library's own tables, not the sign-off forecast
proc hook_before_views {} {
    set_signoff_aim -off
}

# A check that a level makes itself, recorded in the run record beside the
# router's own
proc hook_note {name state text} {
    check_run -note [list $name $state $text]
}

# Evens out the clock trees to a slew and skew at the slow corner
proc hook_balance_clocks {max_slew max_skew} {
    repair_clock_tree -max_slew $max_slew -max_skew $max_skew
}

# Mends the markers that the detailed route left, and writes those that stay
proc hook_after_detailed_route {report} {
    set left [finish_route]
    puts "route: $left markers left after the detailed route"
    detailed_route -check_only -output_drc $report
}
