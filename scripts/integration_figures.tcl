# ============================================================================
# integration_figures.tcl
# Clock trees and bus-port slack on sign-off parasitics
# ============================================================================

source [file join [file dirname [info script]] flat_link.tcl]

# Figures of the tree, without the constraints' derates, as clock_tree.tcl
# reads them
foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
}
find_timing_paths -path_delay min_max -group_path_count 1

# A pin's arrival counts from the edge of its clock that reaches it
foreach clock_name $::env(FIGURE_CLOCKS) {
    set clock [get_clocks $clock_name]
    set scale [expr {[get_property $clock period] / [$clock period]}]
    set edges [lmap time [$clock waveform] { expr {$time * $scale} }]
    set times {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {$clock_name ni [lmap each [get_property $pin clocks] { get_name $each }]} continue
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {$rise eq "" || $fall eq ""} { error "[get_full_name $pin] has no arrival of $clock_name" }
        lappend times [expr {$rise - [lindex $edges [expr {$rise < $fall ? 0 : 1}]]}]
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

# Worst slack of the bus ports, with the constraints' derates of
# constraints/chip_ports.sdc back in place, as the flat timing check reads it
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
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
