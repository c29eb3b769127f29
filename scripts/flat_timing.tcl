# ============================================================================
# flat_timing.tcl
# Worst setup and hold slack of the flat chip
# ============================================================================

source [file join [file dirname [info script]] flat_link.tcl]

# Worst path of one side over every path group
proc worst_path {side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} { error "no path is timed for $side delay" }
    return $worst
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set failed  0
set figures {}
foreach {side check} {max setup min hold} {
    set path  [worst_path $side]
    set slack [get_property $path slack]
    puts [format "  %-6s %9.3f ns  %s from %s" $check $slack \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    if {$slack < 0} { set failed 1 }
    lappend figures [format "%s %.3f ns" $check $slack]
}

puts "flat_timing: [expr {$failed ? "FAIL" : "PASS"}] $mode $corner, [join $figures {, }]"
exit $failed
