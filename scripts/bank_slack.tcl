# ============================================================================
# bank_slack.tcl
# Worst request and return slack of each bank
# ============================================================================

source [file join [file dirname [info script]] flat_link.tcl]

# Worst slack of the paths that the options select
proc worst_slack {side args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no $side path is timed $args" }
    return $worst
}

set banks [lsort -dictionary [lmap bank [get_cells $::env(BANK_INSTANCES)] { get_full_name $bank }]]
if {![llength $banks]} { error "no bank matches $::env(BANK_INSTANCES)" }

# ----------------------------------------------------------------------------
# Slack table
# ----------------------------------------------------------------------------

# Request paths end at the SRAM's address, data and enable pins. Return
# paths run from its data output into the bank data register (read), and from
# that register through the crossbar's select into the lanes' return
# registers (forward).
set request_pins {A_ADDR* A_DIN* A_MEN A_WEN A_REN}
set header {corner check bank request_ns read_ns forward_ns return_ns}
set rows   {}
foreach bank $banks {
    set request [get_pins [lmap pattern $request_pins { string cat $bank / $pattern }]]
    set output  [get_pins $bank/A_DOUT*]

    set registers [lsort -unique [lmap pin [get_fanout -from $output -flat -endpoints_only] {
        get_full_name [get_cells -of_objects $pin] }]]
    set outputs [get_pins [lmap register $registers { string cat $register /Q }]]
    set returns [lsearch -all -inline -regexp [lmap pin [get_fanout -from $outputs -flat -endpoints_only] {
        get_full_name $pin }] {/D$}]
    if {![llength $registers] || ![llength $returns]} {
        error "$bank: [llength $output] data outputs reach [llength $registers] registers, which reach [llength $returns] data inputs"
    }

    foreach {side check} {max setup min hold} {
        set request_slack [worst_slack $side -to $request]
        set read_slack    [worst_slack $side -through $output]
        set forward_slack [worst_slack $side -from [get_cells $registers] -to [get_pins $returns]]
        set return_slack  [expr {min($read_slack, $forward_slack)}]
        lappend rows [list $corner $check [regsub {\.[^.]*$} $bank {}] \
            {*}[lmap slack [list $request_slack $read_slack $forward_slack $return_slack] { format %.3f $slack }]]
    }
}

set channel [open $::env(BANK_CSV) w]
puts $channel [join $header ,]
foreach row $rows { puts $channel [join $row ,] }
close $channel

puts [format "  %-6s %-16s %9s %9s %9s" check bank request read forward]
foreach row $rows {
    puts [format "  %-6s %-16s %9s %9s %9s" {*}[lrange $row 1 end-1]]
}
puts "bank_slack: wrote $mode $corner, [llength $banks] banks, to $::env(BANK_CSV)"
