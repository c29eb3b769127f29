# ============================================================================
# checks.tcl
# Chip stage checks shared by the layout stages
# ============================================================================

# Every cell has a timing view, and no end is unconstrained but those in
# open_ends (settings.tcl), which sign-off takes as constrained. The result
# stands in the stage's record as its timing check.
proc chip_timed {report} {
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $missing || [llength [get_lib_cells -quiet */$master]]} continue
        # Corners and fillers of the pad ring carry supplies alone
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend missing $master
                break
            }
        }
    }
    if {[llength $missing]} { error "cells without a timing view: $missing" }

    check_setup -verbose -unconstrained_endpoints > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+)$} $line -> end]} { lappend found $end }
    }
    set unknown {}
    foreach end $found {
        if {$end ni $::open_ends} { lappend unknown $end }
    }
    if {[llength $unknown]} {
        error "unconstrained ends beside the known ones: [lrange $unknown 0 20]"
    }
    set summary "every cell has a view; [llength $found] unconstrained ends, all known"
    puts "$::env(FLOW_STAGE): $summary"
    run_hook note timed pass $summary
}
