# ============================================================================
# clock_tree.tcl
# Core clock insertion, skew and SRAM clock lag
# ============================================================================

source [file join [file dirname [info script]] flat_link.tcl]

set clock_name      $::env(TREE_CLOCK)
set insertion_limit $::env(TREE_INSERTION_NS)
set skew_limit      $::env(TREE_SKEW_NS)
set clock           [get_clocks $clock_name]

drop_derates

# Arrivals are read only after a timing update; before it the timer crashes
find_timing_paths -path_delay min_max -group_path_count 1

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set latencies {}
set flops     {}
set srams     {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {$clock_name ni [lmap each [get_property $pin clocks] { get_name $each }]} continue
    set cell [get_cells -of_objects $pin]
    dict set latencies [get_full_name $pin] [clock_latency $pin $clock]
    if {[get_property $cell is_memory]} {
        lappend srams $pin
    } else {
        dict set flops [get_full_name $cell] [get_full_name $pin]
    }
}
if {![dict size $flops] || ![llength $srams]} {
    error "$clock_name reaches [dict size $flops] flops and [llength $srams] SRAMs"
}

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------

set sorted    [lsort -real -stride 2 -index 1 $latencies]
set earliest  [lindex $sorted 1]
set latest    [lindex $sorted end]
set insertion $latest
set skew      [expr {$latest - $earliest}]
set mean      [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]

puts [format "  earliest  %7.3f ns  %s" $earliest [lindex $sorted 0]]
puts [format "  latest    %7.3f ns  %s" $latest [lindex $sorted end-1]]
puts [format "  mean      %7.3f ns  over %d flops and %d SRAMs" $mean [dict size $flops] [llength $srams]]

set failed 0
if {$insertion > $insertion_limit} { set failed 1 }
if {$skew > $skew_limit} { set failed 1 }

# ----------------------------------------------------------------------------
# SRAM clock against its flops
# ----------------------------------------------------------------------------

# Each entry is PATTERN,LEAST,MOST in ns, matched against the SRAM clock pin;
# the first match binds, and "-" leaves a side open
set windows {}
foreach entry [split $::env(SRAM_LAG_WINDOWS) ";"] {
    set fields [split [string trim $entry] ,]
    if {[llength $fields] != 3} { error "SRAM lag window '$entry' is not PATTERN,LEAST,MOST" }
    foreach bound [lrange $fields 1 2] {
        if {$bound ne "-" && ![string is double -strict $bound]} { error "SRAM lag window '$entry' has bound '$bound'" }
    }
    lappend windows $fields
}

proc window {pin} {
    foreach window $::windows {
        if {[string match [lindex $window 0] $pin]} { return [lrange $window 1 2] }
    }
    error "no SRAM lag window matches $pin"
}

# Lag of the SRAM clock behind each flop of the bank port around it: the
# flops that launch into its address, data and enables, and the flops that
# take its data output
set request_pins {A_ADDR* A_DIN* A_MEN A_WEN A_REN}
proc flop_lags {own pins} {
    set lags {}
    set cells {}
    foreach pin $pins {
        if {![catch {get_cells -of_objects $pin} cell]} { lappend cells [get_full_name $cell] }
    }
    foreach cell [lsort -unique $cells] {
        if {[dict exists $::flops $cell]} {
            lappend lags [expr {$own - [dict get $::latencies [dict get $::flops $cell]]}]
        }
    }
    return $lags
}

set outside  0
set extremes {}
puts [format "  %-24s %8s %17s %17s %13s" "" "" "request lag" "return lag" window]
puts [format "  %-24s %8s %8s %8s %8s %8s %6s %6s" SRAM clock least most least most least most]
foreach pin $srams {
    set name [get_full_name $pin]
    set sram [get_full_name [get_cells -of_objects $pin]]
    set own  [dict get $latencies $name]

    set inputs   [get_pins [lmap pattern $request_pins { string cat $sram / $pattern }]]
    set request  [flop_lags $own [get_fanin -to $inputs -flat -startpoints_only]]
    set return   [flop_lags $own [get_fanout -from [get_pins $sram/A_DOUT*] -flat -endpoints_only]]
    if {![llength $request] || ![llength $return]} {
        error "$sram: [llength $request] flops on $clock_name launch into it and [llength $return] take its output"
    }

    lassign [window $name] least most
    set lags [concat $request $return]
    set low  [tcl::mathfunc::min {*}$lags]
    set high [tcl::mathfunc::max {*}$lags]
    set bad  [expr {($least ne "-" && $low < $least) || ($most ne "-" && $high > $most)}]
    incr outside $bad
    if {![dict size $extremes] || $low < [dict get $extremes low]} { set extremes [dict create low $low at $sram] }

    puts [format "  %-24s %8.3f %8.3f %8.3f %8.3f %8.3f %6s %6s%s" $sram $own \
        [tcl::mathfunc::min {*}$request] [tcl::mathfunc::max {*}$request] \
        [tcl::mathfunc::min {*}$return] [tcl::mathfunc::max {*}$return] $least $most [expr {$bad ? "  outside" : ""}]]
}
if {$outside} { set failed 1 }

puts [format "clock_tree: %s %s %s, insertion %.3f ns (limit %s), skew %.3f ns (limit %s), %d of %d SRAMs outside their lag window (least lag %.3f ns at %s)" \
    [expr {$failed ? "FAIL" : "PASS"}] $clock_name $corner $insertion $insertion_limit $skew $skew_limit \
    $outside [llength $srams] [dict get $extremes low] [dict get $extremes at]]
exit $failed
