# ============================================================================
# flat_timing.tcl
# Worst slack of the flat chip, by check
# ============================================================================

source [file join [file dirname [info script]] flat_link.tcl]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# The worst path of every path group, so that recovery and removal, which
# the timer groups apart, are reported beside setup and hold. Paths are
# read at once, since the next search frees them.
set worst {}
foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1]
    if {![llength $paths]} { error "no path is timed for $side delay" }
    foreach path $paths {
        set role  [$path check_role]
        set slack [get_property $path slack]
        if {![dict exists $worst $role] || $slack < [lindex [dict get $worst $role] 0]} {
            dict set worst $role [list $slack [get_full_name [get_property $path endpoint]] \
                [get_full_name [get_property $path startpoint]]]
        }
    }
}
foreach role {setup hold} {
    if {![dict exists $worst $role]} { error "no $role check is timed" }
}

set failed  0
set figures {}
foreach role [lsort [dict keys $worst]] {
    lassign [dict get $worst $role] slack endpoint startpoint
    puts [format "  %-16s %9.3f ns  %s from %s" $role $slack $endpoint $startpoint]
    if {$slack < 0} { set failed 1 }
    lappend figures [format "%s %.3f ns" $role $slack]
}

puts "flat_timing: [expr {$failed ? "FAIL" : "PASS"}] $mode $corner, [join $figures {, }]"
exit $failed
