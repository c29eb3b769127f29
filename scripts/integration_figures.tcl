# ============================================================================
# integration_figures.tcl
# Clock trees and bus-port slack on sign-off parasitics
# ============================================================================

source [file join [file dirname [info script]] flat_link.tcl]

# Worst slack of the bus ports, with the constraints' derates, as the flat
# timing check reads it
foreach {label direction ports} {
    smp_data    -from smp_data*
    smp_credit  -to   smp_credit
    res_data    -to   res_data*
    res_ready   -from res_ready
} {
    foreach delay {max min} {
        set paths [find_timing_paths $direction [get_ports $ports] -path_delay $delay -group_path_count 1]
        if {![llength $paths]} { error "no $delay path $direction $ports" }
        set path [lindex $paths 0]
        foreach other $paths {
            if {[get_property $other slack] < [get_property $path slack]} { set path $other }
        }
        puts [format "integration_figures: port %s %s %s slack %.3f ns, %s to %s" $label $corner \
            [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# Figures of the trees, without the derates, as clock_tree.tcl reads them
drop_derates
find_timing_paths -path_delay min_max -group_path_count 1

foreach clock_name $::env(FIGURE_CLOCKS) {
    set clock [get_clocks $clock_name]
    set times {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {$clock_name ni [lmap each [get_property $pin clocks] { get_name $each }]} continue
        lappend times [clock_latency $pin $clock]
    }
    if {![llength $times]} { error "$clock_name reaches no register" }
    set times [lsort -real $times]
    puts [format "integration_figures: %s %s insertion %.3f ns, earliest %.3f ns, skew %.3f ns over %d pins" \
        $clock_name $corner [lindex $times end] [lindex $times 0] \
        [expr {[lindex $times end] - [lindex $times 0]}] [llength $times]]
}

# Spread of the clock arrivals at the registers behind the status pins
set arrivals {}
foreach pattern $::env(FIGURE_REGISTERS) {
    set pins [get_pins -quiet $pattern/CLK]
    if {![llength $pins]} { error "no register clock pin matches $pattern" }
    foreach pin $pins { dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise] }
}
set times [lsort -real [dict values $arrivals]]
puts [format "integration_figures: status registers %s arrivals %.3f to %.3f ns, spread %.3f ns over %d pins" \
    $corner [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] [llength $times]]
