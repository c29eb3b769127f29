# ============================================================================
# bank_slack.tcl
# Worst request and return slack of each bank
# ============================================================================

source [file join [file dirname [info script]] flat_link.tcl]

# Worst slack of the paths to or through the pins
proc worst_slack {side option pins} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 $option $pins] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no $side path is timed $option [get_full_name [lindex $pins 0]]" }
    return $worst
}

set banks [lsort -dictionary [lmap bank [get_cells $::env(BANK_INSTANCES)] { get_full_name $bank }]]
if {![llength $banks]} { error "no bank matches $::env(BANK_INSTANCES)" }

# ----------------------------------------------------------------------------
# Slack table
# ----------------------------------------------------------------------------

# Request paths end at the SRAM's inputs; return paths leave its data output
# for the bank data registers
set request_pins {A_ADDR* A_DIN* A_MEN A_WEN A_REN}
set header {corner bank request_setup_ns request_hold_ns return_setup_ns return_hold_ns}
set rows   {}
set worst  ""
foreach bank $banks {
    set request [get_pins [lmap pattern $request_pins { string cat $bank / $pattern }]]
    set return  [get_pins $bank/A_DOUT*]
    set slacks [list \
        [worst_slack max -to $request] [worst_slack min -to $request] \
        [worst_slack max -through $return] [worst_slack min -through $return]]
    lappend rows [list $corner [regsub {\.[^.]*$} $bank {}] {*}[lmap slack $slacks { format %.3f $slack }]]
    foreach slack $slacks {
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [lindex $rows end 1]] }
    }
}

set channel [open $::env(BANK_CSV) w]
puts $channel [join $header ,]
foreach row $rows { puts $channel [join $row ,] }
close $channel

puts [format "  %-16s %10s %10s %10s %10s" bank "req setup" "req hold" "ret setup" "ret hold"]
foreach row $rows {
    puts [format "  %-16s %10s %10s %10s %10s" {*}[lrange $row 1 end]]
}

set failed [expr {[lindex $worst 0] < 0}]
puts [format "bank_slack: %s %s %s, %d banks, worst %.3f ns at %s" \
    [expr {$failed ? "FAIL" : "PASS"}] $mode $corner [llength $banks] {*}$worst]
exit $failed
