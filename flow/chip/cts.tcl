# ============================================================================
# cts.tcl
# Chip clock trunk, trees, SRAM lag and repair behind the tree
# ============================================================================

source flow/common/setup.tcl
source flow/chip/corners.tcl
source flow/chip/checks.tcl
source flow/chip/pads.tcl
load_stage place

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports

proc um {value} { expr {round($value * $::dbu)} }
proc box_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "cts: no instance $name" }
    lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] \
        [[$inst getBBox] yMax]] { expr {double($value) / $::dbu} }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# core_clk enters at the southwest corner. The trunk runs from the pad into
# the channel between the estimate RAM and the south bank row, east along it
# to the middle bank channel, and north through that channel to the centre
# of the band, where the tree takes over.
set pad_pin  [$block findITerm [[pad_of_port core_clk] getName]/p2c]
set root_net [$pad_pin getNet]
lassign [list [[$pad_pin getBBox] xMin] [[$pad_pin getBBox] yMin]] pad_x pad_y

lassign [box_of $estimate_ram] -> -> -> estimate_top
lassign [box_of $south_bank] -> south_bottom -> south_top
lassign [box_of $north_bank] -> north_bottom
set core [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set centre_x    [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set channel_y   [expr {($estimate_top + $south_bottom) / 2}]
set band_y      [expr {($south_top + $north_bottom) / 2}]

# The first buffer stands at the core's edge beside the pad, the others at
# even steps along the channel and up to the centre
set start_x [expr {$core_left + $trunk_inset}]
set length  [expr {($centre_x - $start_x) + ($band_y - $channel_y)}]
set steps   [expr {int(ceil($length / $trunk_step))}]
set points  [list [list $start_x $channel_y]]
for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    if {$along <= $centre_x - $start_x} {
        lappend points [list [expr {$start_x + $along}] $channel_y]
    } else {
        lappend points [list $centre_x [expr {$channel_y + $along - ($centre_x - $start_x)}]]
    }
}

# Every load of the pad moves to the tap at the end of the trunk
set loads {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
}
foreach iterm $loads { $iterm disconnect }

create_ndr -name $trunk_rule -width *2 -spacing *2
set master   [[ord::get_db] findMaster $trunk_buffer]
set previous $root_net
set trunk_nets [list [$root_net getName]]
set trunk_cells {}
set index 0
foreach point $points {
    lassign $point x y
    set name clock_trunk_$index
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $previous
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    set previous $net
    lappend trunk_nets ${name}_out
    lappend trunk_cells $name
    incr index
}

# The tap's own net becomes the root of the tree
set tap $previous
set trunk_nets [lrange $trunk_nets 0 end-1]
foreach iterm $loads { $iterm connect $tap }
puts [format "cts: trunk of %d %s over %.0f um to (%.1f, %.1f), %d loads at its tap" \
    [llength $points] $trunk_buffer [expr {$length + ($pad_y < $channel_y ? $channel_y - $pad_y : 0)}] \
    $centre_x $band_y [llength $loads]]

foreach net $trunk_nets { assign_ndr -ndr $trunk_rule -net $net }
detailed_placement
foreach name $trunk_cells { [$block findInst $name] setPlacementStatus FIRM }
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The trees grow below the trunk, whose nets the builder leaves alone, and
# below the sample and result clock muxes
set_wire_rc -clock -layers $clock_wire_layers
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
    -apply_ndr none -buf_list $cts_buffers -root_buf $trunk_buffer -max_sink_slew $clock_max_slew
report_cts -out_file $reports/cts_tree.rpt

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers $clock_wire_layers
estimate_parasitics -placement
lassign [chip_clock_figures cts core_clk] insertion skew lags

# ----------------------------------------------------------------------------
# Falling-edge branches
# ----------------------------------------------------------------------------

# The falling-edge registers hang on the synthesized inverter, and the pad
# passes the clock's falling edge later than its rising one, so their branch
# comes late. The inverter's input moves up the tree, to nets of the same
# polarity, while its registers stay later than the mean.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc branch_inverter {pin} {
    set net [[$::block findITerm $pin] getNet]
    while {[set driver [net_driver $net]] ne ""} {
        set master [[$driver getMaster] getName]
        if {![string match clkbuf_* [$driver getName]]} {
            return [expr {[string match sg13g2_inv_* $master] ? [$driver getName] : ""}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Nets above NET, each with an even number of inverters in between, up to
# the tap
proc upper_nets {net} {
    set found {}
    set inverted 0
    while {[$net getName] ne [$::tap getName]} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} break
        if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} { set inverted [expr {!$inverted}] }
        set net [[$driver findITerm A] getNet]
        if {!$inverted} { lappend found $net }
    }
    return $found
}

proc branch_late {inverter arrival} {
    set branch {}
    dict for {pin time} $arrival {
        if {[branch_inverter $pin] eq $inverter} { lappend branch $time }
    }
    set times [dict values $arrival]
    expr {[tcl::mathop::+ {*}$branch] / [llength $branch] - [tcl::mathop::+ {*}$times] / [llength $times]}
}

lassign [chip_clock_arrivals core_clk] arrival srams
set inverters {}
dict for {pin time} $arrival {
    set inverter [branch_inverter $pin]
    if {$inverter ne "" && $inverter ni $inverters} { lappend inverters $inverter }
}
foreach inverter $inverters {
    set input [[$block findInst $inverter] findITerm A]
    set late [branch_late $inverter $arrival]
    foreach upper [upper_nets [$input getNet]] {
        if {$late < $inverter_lift_above} break
        set net [$input getNet]
        $input disconnect
        $input connect $upper
        estimate_parasitics -placement
        lassign [chip_clock_arrivals core_clk] arrival srams
        set moved [branch_late $inverter $arrival]
        puts [format "cts: %s moved up to %s, its registers %+.3f ns from the mean" \
            $inverter [$upper getName] $moved]
        if {$moved < -$inverter_lift_above} {
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            lassign [chip_clock_arrivals core_clk] arrival srams
            break
        }
        set late $moved
    }
}
lassign [chip_clock_figures cts core_clk] insertion skew lags

# ----------------------------------------------------------------------------
# Balance and slew
# ----------------------------------------------------------------------------

# The builder balances gated and falling-edge branches coarsely and leaves
# some leaves slow; the tree is evened out to the sign-off limits with margin
run_hook balance_clocks $clock_max_slew $clock_max_skew
estimate_parasitics -placement
lassign [chip_clock_figures cts core_clk] insertion skew lags

# ----------------------------------------------------------------------------
# SRAM clocks beside their port registers
# ----------------------------------------------------------------------------

# An SRAM's clock comes from wherever the builder put its pin, often levels
# deeper than its port registers, and the return path pays for every
# picosecond that it lags them. Each SRAM clock pin takes a buffer of its
# own, beside the pin, fed from the net that feeds the leaf buffer of most
# of its data registers, so that it arrives with them.
proc leaf_parent {sram} {
    set counts {}
    foreach pin [get_pins $sram/A_DOUT*] {
        foreach end [get_fanout -from $pin -flat -endpoints_only] {
            set cell [get_cells -of_objects $end]
            set clock [$::block findITerm [get_full_name $cell]/CLK]
            if {$clock eq "NULL"} continue
            dict incr counts [[$clock getNet] getName]
        }
    }
    if {![dict size $counts]} { error "cts: no data register behind $sram" }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set driver [net_driver [$::block findNet $leaf]]
    if {$driver eq ""} { error "cts: the clock net $leaf of $sram's registers has no driver" }

    # The parent takes one load more, within the library's fanout limit; a
    # full parent gives way to the leaf itself, or to the level above
    set parent [[$driver findITerm A] getNet]
    foreach candidate [list $parent [$::block findNet $leaf]] {
        if {[llength [$candidate getITerms]] <= $::cts_cluster_size} { return [list $driver $candidate] }
    }
    set upper [net_driver $parent]
    if {$upper ne ""} {
        set net [[$upper findITerm A] getNet]
        if {[llength [$net getITerms]] <= $::cts_cluster_size} { return [list $driver $net] }
    }
    error "cts: no clock net near $sram's registers has room for one more load"
}

# A net that reaches the trunk through buffers and inverters alone, and so
# carries the free-running clock; behind a clock gate it would stop the SRAM
# whenever the gate's registers idle
proc free_running {net} {
    while 1 {
        set driver [net_driver $net]
        if {$driver eq ""} { return 0 }
        if {[string match clock_trunk_* [$driver getName]]} { return 1 }
        if {![string match {sg13g2_[bi][un][fv]_*} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
}

foreach pin $srams {
    set sram [get_full_name [get_cells -of_objects $pin]]
    lassign [leaf_parent $sram] leaf parent
    if {![free_running $parent]} {
        puts "cts: $sram keeps the tree's clock, since its data registers' clock is gated"
        continue
    }
    set clock_pin [$block findITerm $sram/$sram_clock_pin]
    set name [string map {. _} $sram]_clock
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    set box [$clock_pin getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "cts: $sram clocked from [$parent getName], beside the leaf [$leaf getName]"
}
detailed_placement
estimate_parasitics -placement
lassign [chip_clock_figures cts core_clk] insertion skew lags

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup
detailed_placement
estimate_parasitics -placement
lassign [chip_clock_figures cts core_clk] insertion skew lags

# ----------------------------------------------------------------------------
# SRAM clock lag
# ----------------------------------------------------------------------------

# An SRAM whose clock leads its port registers gets a buffer ahead of its
# clock pin, until it lags them; one that lags beyond its window is told,
# since no buffer can take lag away
set delayed 0
dict for {sram lag} $lags {
    lassign $lag least most
    if {$least >= $sram_min_lag} continue
    if {$most + $sram_min_lag - $least > $sram_max_lag} {
        puts [format "cts: %s spans %.3f to %.3f ns of lag, too wide for its window" $sram $least $most]
        continue
    }
    set count [expr {int(ceil(($sram_min_lag - $least) / $sram_lag_step))}]
    for {set index 0} {$index < $count} {incr index} {
        set name [string map {. _} $sram]_clock_lag_$index
        insert_buffer -buffer_cell $sram_lag_buffer -load_pins [get_pins $sram/$sram_clock_pin] \
            -buffer_name $name -net_name ${name}_net
        incr delayed
    }
}
if {$delayed} {
    detailed_placement
    estimate_parasitics -placement
    puts "cts: $delayed buffers ahead of SRAM clock pins"
    lassign [chip_clock_figures cts core_clk] insertion skew lags
}

# ----------------------------------------------------------------------------
# Hold repair and detailed placement
# ----------------------------------------------------------------------------

# The clock figures are read before shift mode joins, whose slower clock
# would stand in the arrivals of the falling-edge registers
lassign [chip_clock_figures cts core_clk] insertion skew lags
add_shift_scenes
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks \
    > $reports/cts_check_setup.rpt
require_empty $reports/cts_check_setup.rpt "cts: the constraints leave gaps"
chip_timed $reports/cts_open_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
run_hook stage_checks placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_scenes cts
report_cts -out_file $reports/cts_tree.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} >> $reports/cts_paths.rpt
report_design_area > $reports/cts_area.rpt

save_stage cts
