# ============================================================================
# skew.tcl
# Core clock balance on the routed chip's extracted tree
# ============================================================================

# The tree builder balances on estimated wires and reads 0.34 ns of skew,
# but the routed tree, with the kit's via resistance, spreads the core
# clock's registers over 1.2 ns (chip run 37). Here the routed tree is
# balanced on its own extraction: late branches move up to an earlier clock
# net close by, early ones take buffers at their input, and the changed nets
# alone are routed again. Hold is then repaired against both modes.
source flow/common/setup.tcl
source flow/chip/corners.tcl
source flow/chip/checks.tcl
source flow/chip/routed.tcl
source flow/scripts/cut_resistance.tcl
load_stage trim
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Window of the core clock's register arrivals at slow, as the flow reads
# them with the constraints' late derate of 1.05, and the most balance
# rounds. The window is set from the gap to the own clock-tree check, which
# reads sign-off's extraction without derates (specification section 14.2):
# on chip run 41 the stage's last reading of 3.323 ns and 0.491 ns came to
# 3.341 ns and 0.585 ns there, 0.5% more insertion and 19% more skew. The
# specification's limits of 3.5 and 0.6 ns, less the 0.15 ns and 0.05 ns
# kept in hand, then allow 3.33 ns and 0.46 ns here. Three rounds left the
# sinks within 0.07 ns of the window's ends, so the window's top is 3.25 ns
# and its width 0.35 ns, and a fourth round may run.
set skew_window     {2.90 3.25}
set skew_rounds     4

# Delay buffer for early branches, and its delay at slow when it drives one
# tree cell beside it
set skew_buffer     sg13g2_buf_2
set skew_step       0.10

# A late branch of at most skew_branch_sinks sinks moves to a clock net
# whose driver, one of skew_drivers, lies within skew_reach um of its input,
# at an estimated skew_wire_delay ns per mm of that distance, and which stays
# within the library's fanout limit. On a trial, branches of 600 sinks and
# more moved onto weak drivers swung the rest of the tree by 0.3 ns.
set skew_reach        500.0
set skew_wire_delay   0.15
set skew_fanout       8
set skew_branch_sinks 150
set skew_drivers      {sg13g2_buf_8 sg13g2_buf_16}

# Seconds of detailed routing for each balance round
set skew_route_time 300

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Vias take the kit's resistance, which the platform's LEF leaves out; with
# them the extracted tree reads within 0.07 ns of sign-off's at slow
set_cut_resistance $::env(KIT_TECH_LEF)


# ----------------------------------------------------------------------------
# Lane tree
# ----------------------------------------------------------------------------

# A lane's registers come after its clock pin by its own tree, which its
# timing view gives as min and max clock tree path tables over the pin's
# slew
proc lane_tree_tables {lib pin} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { set start [string first "pin($pin)" $text] }
    if {$start < 0} { error "skew: $lib has no pin $pin" }
    set tables {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $start]
        if {$at < 0} { error "skew: $lib has no $kind on $pin" }
        if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
            error "skew: $lib has no cell_rise table of $kind"
        }
        set place [string first "lu_table_template($template)" $text]
        if {$place < 0 || ![regexp -start $place {index_1\("([^"]+)"\)} $text -> index]} {
            error "skew: $lib has no template $template"
        }
        dict set tables $kind [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
    }
    return $tables
}

proc interpolate {table x} {
    lassign $table index values
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1} {incr i} {
        if {$x <= [lindex $index [expr {$i + 1}]]} break
    }
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

set lane_lib [lsearch -inline $::env(CHIP_LIBS_SLOW) *${lane_cell}_slow.lib]
if {$lane_lib eq ""} { error "skew: no slow view of $lane_cell among CHIP_LIBS_SLOW" }
set lane_tables [lane_tree_tables $lane_lib $lane_clock_pin]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The clock input of a tree cell, or nothing for any other cell
proc input_pin {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} { return CLK }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} { return A }
    return ""
}

proc sta_pin {name} {
    get_pins [string map {[ \\[ ] \\]} $name]
}

proc pin_time {name} {
    set time [get_property [sta_pin $name] arrival_max_rise]
    if {$time eq ""} { error "skew: $name has no arrival" }
    return $time
}

proc is_trunk {inst} {
    string match clock_trunk_* [$inst getName]
}

# Sinks of the core clock with their earliest and latest register arrival:
# chip registers and SRAMs at their pins, and each lane at its pin plus its
# own tree
proc read_sinks {} {
    set half [expr {[get_property [get_clocks core_clk] period] / 2}]
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {"core_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::lane_cell} continue
        set time [get_property $pin arrival_max_rise]
        if {$time eq ""} continue
        if {$time > $half} { set time [expr {$time - $half}] }
        dict set sinks [get_full_name $pin] [list $time $time]
    }
    foreach pin [get_pins -quiet */$::lane_clock_pin] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $::lane_cell} continue
        set time [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max]
        dict set sinks [get_full_name $pin] [list \
            [expr {$time + [interpolate [dict get $::lane_tables min_clock_tree_path] $slew]}] \
            [expr {$time + [interpolate [dict get $::lane_tables max_clock_tree_path] $slew]}]]
    }
    return $sinks
}

# Each tree cell above the sinks, up to the trunk, with the cell above it and
# the earliest and latest sink below it
proc read_tree {sinks} {
    set ::tree {}
    dict for {pin times} $sinks {
        lassign $times least most
        set iterm [$::block findITerm $pin]
        set child ""
        while 1 {
            set driver [driver_of [$iterm getNet]]
            if {$driver eq ""} break
            set inst [$driver getInst]
            if {[is_trunk $inst] || [input_pin $inst] eq ""} break
            set name [$inst getName]
            if {![dict exists $::tree $name]} {
                dict set ::tree $name [dict create parent "" least $least most $most sinks 0]
            }
            set node [dict get $::tree $name]
            dict set node least [expr {min([dict get $node least], $least)}]
            dict set node most  [expr {max([dict get $node most], $most)}]
            dict incr node sinks
            dict set ::tree $name $node
            if {$child ne ""} { dict set ::tree $child parent $name }
            set child $name
            set iterm [$inst findITerm [input_pin $inst]]
        }
    }
}

# The first clock gate above a clock net, or free for the trunk, and the
# count of inverters up to it
proc domain_of {net} {
    set inverted 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} { return [list none $inverted] }
        set inst [$driver getInst]
        if {[is_trunk $inst]} { return [list free $inverted] }
        set pin [input_pin $inst]
        if {$pin eq ""} { return [list none $inverted] }
        if {$pin eq "CLK"} { return [list [$inst getName] $inverted] }
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
        set net [[$inst findITerm $pin] getNet]
    }
}

# Whether the cell NAME drives NET, or a net above it
proc feeds {name net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {[$inst getName] eq $name} { return 1 }
        set pin [input_pin $inst]
        if {$pin eq "" || [is_trunk $inst]} { return 0 }
        set net [[$inst findITerm $pin] getNet]
    }
}

proc centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc any_in {names among} {
    foreach name $names {
        if {$name in $among} { return 1 }
    }
    return 0
}

proc path_up {pin} {
    set path {}
    set driver [driver_of [[$::block findITerm $pin] getNet]]
    set name [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
    while {$name ne "" && [dict exists $::tree $name]} {
        lappend path $name
        set name [dict get $::tree $name parent]
    }
    return $path
}

# ----------------------------------------------------------------------------
# Late branches
# ----------------------------------------------------------------------------

# A sink later than the window moves up with the highest cell above it whose
# whole branch can come earlier by as much: that cell's input goes over to
# the clock net nearby, of the same gate and polarity, whose estimated
# arrival comes closest to the aim, a quarter of the window inside its end.
# A cell moves once at most, and the delay buffers stay where they are, so
# that rounds cannot swing a branch to and fro. The cells above the new net take no
# delay in the same round. The delay buffers' own nets take no branch, since
# a branch's load on their weak driver would hold back the branch they delay.
proc clock_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[is_trunk $inst] || [input_pin $inst] eq ""} continue
        if {[[$inst getMaster] getName] ni $::skew_drivers || [string match *_skew_* [$inst getName]]} continue
        lappend nets $net
    }
    return $nets
}

proc move_late {sinks} {
    lassign $::skew_window low high
    set moved {}
    set nets [clock_nets]
    foreach {pin times} [lsort -real -decreasing -stride 2 -index {1 1} $sinks] {
        set most [lindex $times 1]
        if {$most <= $high} break
        set need [expr {$most - $high + ($high - $low) / 4}]
        set path [lreverse [path_up $pin]]
        if {[any_in $path $moved]} continue
        foreach name $path {
            if {$name in $::moved_before || [string match *_skew_* $name]} continue
            if {[dict get $::tree $name sinks] > $::skew_branch_sinks} continue
            if {[dict get $::tree $name least] - $need < $low - $::skew_step} continue
            set inst [$::block findInst $name]
            set input [$inst findITerm [input_pin $inst]]
            set now [pin_time $name/[input_pin $inst]]
            set aim [expr {$now - $need}]
            set domain [domain_of [$input getNet]]
            lassign [centre $input] x y
            set best ""
            set best_error 1e9
            foreach net $nets {
                if {$net eq [$input getNet] || [llength [$net getITerms]] > $::skew_fanout} continue
                set driver [driver_of $net]
                lassign [centre $driver] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$distance > $::skew_reach} continue
                set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
                set estimate [expr {[pin_time $driver_name] + $::skew_wire_delay * $distance / 1000.0}]
                if {$estimate > $now - $::skew_step / 2} continue
                set shift [expr {$now - $estimate}]
                if {[dict get $::tree $name least] - $shift < $low - $::skew_step / 2} continue
                if {[domain_of $net] ne $domain || [feeds $name $net]} continue
                set error [expr {abs($estimate - $aim)}]
                if {$error < $best_error} {
                    set best $net
                    set best_error $error
                    set best_estimate $estimate
                }
            }
            if {$best eq ""} continue
            set old [$input getNet]
            $input disconnect
            $input connect $best
            lappend moved $name
            lappend ::moved_before $name
            lappend ::touched [$old getName] [$best getName]
            set up [driver_of $best]
            while {$up ne ""} {
                set up_inst [$up getInst]
                lappend ::undelayed [$up_inst getName]
                set up_pin [input_pin $up_inst]
                if {$up_pin eq "" || [is_trunk $up_inst]} break
                set up [driver_of [[$up_inst findITerm $up_pin] getNet]]
            }
            puts [format "skew: %s moves from %s to %s, its input %.3f to about %.3f ns (aim %.3f)" \
                $name [$old getName] [$best getName] $now $best_estimate $aim]
            break
        }
    }
    return [llength $moved]
}

# ----------------------------------------------------------------------------
# Early branches
# ----------------------------------------------------------------------------

# The highest cells whose whole branch lies early take delay buffers at their
# input, as many as bring the earliest sink into the window without pushing
# the latest out; a lane or SRAM pin alone takes them at the pin
proc delay_pin {pin name least most} {
    lassign $::skew_window low high
    set wanted [expr {int(ceil(($low + $::skew_step / 3 - $least) / $::skew_step))}]
    set room [expr {int(floor(($high - $::skew_step / 3 - $most) / $::skew_step))}]
    set steps [expr {min($wanted, $room)}]
    if {$steps < 1} { return 0 }
    lassign [centre [$::block findITerm $pin]] x y
    set stem [string map {\\ "" . _ / _ [ _ ] _} $name]_skew_$::round
    for {set index 0} {$index < $steps} {incr index} {
        insert_buffer -buffer_cell $::skew_buffer -load_pins [sta_pin $pin] -location [list $x $y] \
            -buffer_name ${stem}_$index -net_name ${stem}_${index}_net
    }
    lappend ::touched [[[$::block findITerm $pin] getNet] getName]
    puts [format "skew: %s takes %d buffers, its sinks %.3f to %.3f ns" $name $steps $least $most]
    return $steps
}

proc delay_early {sinks} {
    set low [lindex $::skew_window 0]
    set levels {}
    dict for {name node} $::tree {
        set level 0
        set up [dict get $node parent]
        while {$up ne ""} {
            incr level
            set up [dict get $::tree $up parent]
        }
        lappend levels [list $name $level]
    }
    set delayed {}
    set count 0
    foreach entry [lsort -integer -index 1 $levels] {
        set name [lindex $entry 0]
        if {$name in $::undelayed} continue
        set up [dict get $::tree $name parent]
        while {$up ne "" && $up ni $delayed} { set up [dict get $::tree $up parent] }
        if {$up ne ""} continue
        set node [dict get $::tree $name]
        if {[dict get $node least] >= $low} continue
        set inst [$::block findInst $name]
        set steps [delay_pin $name/[input_pin $inst] $name [dict get $node least] [dict get $node most]]
        if {$steps} {
            lappend delayed $name
            incr count $steps
        }
    }
    dict for {pin times} $sinks {
        lassign $times least most
        if {$least >= $low} continue
        set cell [get_cells -of_objects [sta_pin $pin]]
        if {[get_property $cell ref_name] ne $::lane_cell && ![get_property $cell is_memory]} continue
        if {[any_in [path_up $pin] $delayed]} continue
        incr count [delay_pin $pin $pin $least $most]
    }
    return $count
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc report_window {stage sinks} {
    lassign $::skew_window low high
    set least 1e9
    set most -1e9
    set early 0
    set late 0
    dict for {pin times} $sinks {
        if {[lindex $times 0] < $least} { set least [lindex $times 0]; set first $pin }
        if {[lindex $times 1] > $most} { set most [lindex $times 1]; set last $pin }
        if {[lindex $times 0] < $low} { incr early }
        if {[lindex $times 1] > $high} { incr late }
    }
    puts [format "%s: earliest %.3f ns at %s, latest %.3f ns at %s, spread %.3f ns, %d of %d sinks early and %d late" \
        $stage $least $first $most $last [expr {$most - $least}] $early [dict size $sinks] $late]
    return [expr {$early + $late}]
}

# ----------------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------------

# New and resized cells are placed beside the others, which stay, and every
# net that lost or gained a pin is routed again. A balance round's route
# only has to be near enough to extract, so it leaves its last markers to
# the last route.
proc route_round {} {
    place_changed 0
    set rerouted [reroute_changed [lsort -unique $::touched]]
    route_changed skew -quick -droute_time_limit $::skew_route_time
    set ::touched {}
    puts "skew: $rerouted nets routed again"
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

remove_fillers
snapshot_masters
set ::touched {}
set ::moved_before {}

extract_routed skew_0
set sinks [read_sinks]
report_window "skew: routed" $sinks
for {set ::round 1} {$::round <= $skew_rounds} {incr ::round} {
    read_tree $sinks
    set ::undelayed {}
    set moved [move_late $sinks]
    set buffers [delay_early $sinks]
    puts "skew: round $::round moves $moved branches and adds $buffers buffers"
    if {!$moved && !$buffers} break
    route_round
    extract_routed skew_$::round
    set sinks [read_sinks]
    set outside [report_window "skew: round $::round" $sinks]
    if {!$outside} break
}
# A branch that moved away can leave the tree buffer that drove it, and the
# delay buffers ahead of it, with a net and no load. They come out, and the
# nets that fed them are routed again. The tree stage's leaf buffers whose
# SRAM pin took a buffer of its own were never routed and stay, as before.
set removed 0
while 1 {
    set unloaded {}
    foreach inst [$block getInsts] {
        if {[input_pin $inst] ne "A"} continue
        if {![string match clkbuf_* [$inst getName]] && ![string match *_skew_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
            if {[llength [$net getGuides]] || [$net getWire] ne "NULL"} {
                lappend unloaded $inst
            }
        }
    }
    if {![llength $unloaded]} break
    foreach inst $unloaded {
        lappend ::touched [[[$inst findITerm A] getNet] getName]
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
        }
        puts "skew: [$inst getName] drives nothing and comes out"
        odb::dbInst_destroy $inst
        foreach net $outputs { odb::dbNet_destroy $net }
        incr removed
    }
}
puts "skew: $removed tree cells without a load removed"
chip_clock_figures skew core_clk

# ----------------------------------------------------------------------------
# Hold behind the new tree
# ----------------------------------------------------------------------------

# No design repair here: with the vias' resistance it reads the long reset
# nets as slow and strings buffers along them, which cost 1.5 ns of recovery
# on a trial of this stage. The balance adds only tree cells, whose nets the
# repair leaves alone.
add_shift_scenes
report_scenes "skew: balanced"
repair_timing -hold -hold_margin $eco_hold_margin
report_scenes "skew: repaired"

# The last route: fill goes back in, the changed nets take diodes on their
# global routes where they break the antenna rule, and close_route mends
# the markers and antenna violations that the detailed route leaves
place_changed
set rerouted [reroute_changed [lsort -unique $::touched]]
puts "skew: $rerouted nets routed again"
repair_antennas $antenna_cell -ratio_margin $antenna_margin
route_changed skew
close_route skew
connect_supplies

save_stage skew

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

closing_checks skew
