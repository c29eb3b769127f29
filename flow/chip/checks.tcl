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

# Late rising arrival from the clock port at every flop and SRAM clock pin
# of CLOCK, as a dict of pin and time, and the SRAM pins among them
proc chip_clock_arrivals {clock_name} {
    set arrival {}
    set srams {}
    set half [expr {[get_property [get_clocks $clock_name] period] / 2}]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {$clock_name ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq $::lane_cell} continue
        set time [get_property $pin arrival_max_rise]
        if {$time eq ""} continue
        # A falling-edge register's pin sees the clock's falling edge
        if {$time > $half} { set time [expr {$time - $half}] }
        dict set arrival [get_full_name $pin] $time
        if {[get_property $cell is_memory]} { lappend srams $pin }
    }
    list $arrival $srams
}

# Each SRAM's clock arrival less the arrivals at its port registers, the
# flops that launch into its request pins and those that take its data, as a
# dict of SRAM and {least most} lag
proc chip_sram_lags {arrival srams} {
    set lags {}
    foreach pin $srams {
        set sram [get_full_name [get_cells -of_objects $pin]]
        set inputs [get_pins [lmap pattern $::sram_request_pins { string cat $sram / $pattern }]]
        set ports {}
        foreach start [get_fanin -to $inputs -flat -startpoints_only] {
            set start [get_full_name $start]
            if {[dict exists $arrival $start]} { lappend ports [dict get $arrival $start] }
        }
        foreach end [get_fanout -from [get_pins $sram/A_DOUT*] -flat -endpoints_only] {
            set clock [get_full_name [get_cells -of_objects $end]]/CLK
            if {[dict exists $arrival $clock]} { lappend ports [dict get $arrival $clock] }
        }
        if {![llength $ports]} continue
        set ports [lsort -real $ports]
        set time [dict get $arrival [get_full_name $pin]]
        dict set lags $sram [list [expr {$time - [lindex $ports end]}] [expr {$time - [lindex $ports 0]}]]
    }
    return $lags
}

# Insertion, skew and SRAM lag of CLOCK, printed as STAGE's figures
proc chip_clock_figures {stage clock_name} {
    lassign [chip_clock_arrivals $clock_name] arrival srams
    if {![dict size $arrival]} { error "$stage: $clock_name reaches no flop" }
    set times [lsort -real [dict values $arrival]]
    set earliest [lindex $times 0]
    set latest [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%s: %s insertion %.3f ns, earliest %.3f, mean %.3f, skew %.3f ns over %d pins" \
        $stage $clock_name $latest $earliest $mean [expr {$latest - $earliest}] [llength $times]]
    set lags [chip_sram_lags $arrival $srams]
    dict for {sram lag} $lags {
        puts [format "%s: %s lags its port registers by %.3f to %.3f ns" $stage $sram {*}$lag]
    }
    if {$clock_name ne "core_clk"} { return [list $latest [expr {$latest - $earliest}] $lags] }
    foreach pin [get_pins -quiet */$::lane_clock_pin] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $::lane_cell} continue
        puts [format "%s: %s at %.3f ns, the lane's own tree after it" $stage [get_full_name $pin] \
            [get_property $pin arrival_max_rise]]
    }
    return [list $latest [expr {$latest - $earliest}] $lags]
}
