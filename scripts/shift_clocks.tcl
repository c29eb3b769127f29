# ============================================================================
# shift_clocks.tcl
# Clock of every scan flop and lockup latch in shift
# ============================================================================

source [file join [file dirname [info script]] flat_link.tcl]

set shift_clock $::env(SHIFT_CLOCK)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Every flop must be a scan flop, and the latches are the lockup latches
proc scan_flop {cell} {
    set master [get_lib_cells -of_objects $cell]
    expr {[llength [get_lib_pins -quiet [get_name $master]/SCD]] > 0}
}

set flops   {}
set plain   0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} continue
    lappend flops $pin
    if {![scan_flop $cell]} {
        if {!$plain} { puts "  first flop without scan: [get_full_name $cell]" }
        incr plain
    }
}
set latches [all_registers -level_sensitive -clock_pins]
if {![llength $flops]} { error "no flop in $::env(CHECK_TOP)" }

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Each register clock pin must carry the shift clock and no other
set wrong {}
foreach {kind pins} [list flop $flops latch $latches] {
    foreach pin $pins {
        set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
        if {$clocks ne [list $shift_clock]} {
            set label [expr {[llength $clocks] ? [join $clocks +] : "no clock"}]
            dict lappend wrong $label "$kind [get_full_name $pin]"
        }
    }
}

set count 0
dict for {label pins} $wrong {
    incr count [llength $pins]
    puts [format "  %-16s %6d  %s%s" $label [llength $pins] [join [lrange $pins 0 2] ", "] \
        [expr {[llength $pins] > 3 ? ", ..." : ""}]]
}

set total [expr {[llength $flops] + [llength $latches]}]
set failed [expr {$count > 0 || $plain > 0}]
puts [format "shift_clocks: %s %s, %d of %d flops and latches not clocked by %s alone, %d flops without scan (%d flops, %d latches)" \
    [expr {$failed ? "FAIL" : "PASS"}] $mode $count $total $shift_clock $plain [llength $flops] [llength $latches]]
exit $failed
