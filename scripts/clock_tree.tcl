# ============================================================================
# clock_tree.tcl
# Core clock insertion, skew and SRAM clock lag
# ============================================================================

source [file join [file dirname [info script]] flat_link.tcl]

set clock_name      $::env(TREE_CLOCK)
set insertion_limit $::env(TREE_INSERTION_NS)
set skew_limit      $::env(TREE_SKEW_NS)

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every flop and SRAM clock pin that the clock reaches, with its late rising
# arrival from the clock port, derates included
set arrival {}
set flops   {}
set srams   {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {$clock_name ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    set name [get_full_name $pin]
    set time [get_property $pin arrival_max_rise]
    if {$time eq ""} { error "$name has no arrival of $clock_name" }
    dict set arrival $name $time
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
        lappend srams $pin
    } else {
        dict set flops $name 1
    }
}
if {![dict size $flops] || ![llength $srams]} {
    error "$clock_name reaches [dict size $flops] flops and [llength $srams] SRAMs"
}

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------

set sorted    [lsort -real -stride 2 -index 1 $arrival]
set earliest  [lindex $sorted 1]
set latest    [lindex $sorted end]
set insertion $latest
set skew      [expr {$latest - $earliest}]
set mean      [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]

puts [format "  earliest  %7.3f ns  %s" $earliest [lindex $sorted 0]]
puts [format "  latest    %7.3f ns  %s" $latest [lindex $sorted end-1]]
puts [format "  mean      %7.3f ns  over %d flops and %d SRAMs" $mean [dict size $flops] [llength $srams]]

set failed 0
if {$insertion > $insertion_limit} { set failed 1 }
if {$skew > $skew_limit} { set failed 1 }

# ----------------------------------------------------------------------------
# SRAM clock against its launching flops
# ----------------------------------------------------------------------------

# The SRAM clock may lag the flops that launch its inputs, never lead them
set request_pins {A_ADDR* A_DIN* A_MEN A_WEN A_REN}
set least_lag ""
set leading   0
puts [format "  %-28s %9s %9s %9s %6s" SRAM clock launch lag flops]
foreach pin $srams {
    set sram   [get_full_name [get_cells -of_objects $pin]]
    set inputs [get_pins [lmap pattern $request_pins { string cat $sram / $pattern }]]
    set launch {}
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
        set start [get_full_name $start]
        if {[dict exists $flops $start]} { lappend launch [dict get $arrival $start] }
    }
    if {![llength $launch]} { error "no flop on $clock_name launches into $sram" }

    set own  [dict get $arrival [get_full_name $pin]]
    set flop [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
    set lag  [expr {$own - $flop}]
    puts [format "  %-28s %9.3f %9.3f %9.3f %6d" $sram $own $flop $lag [llength $launch]]
    if {$lag < 0} { incr leading }
    if {$least_lag eq "" || $lag < [lindex $least_lag 0]} { set least_lag [list $lag $sram] }
}
if {$leading} { set failed 1 }

puts [format "clock_tree: %s %s %s, insertion %.3f ns (limit %s), skew %.3f ns (limit %s), %d of %d SRAMs lead their flops (least lag %.3f ns at %s)" \
    [expr {$failed ? "FAIL" : "PASS"}] $clock_name $corner $insertion $insertion_limit $skew $skew_limit \
    $leading [llength $srams] {*}$least_lag]
exit $failed
