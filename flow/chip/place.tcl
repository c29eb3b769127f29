# ============================================================================
# place.tcl
# Chip placement, scan stitching and timing at the slow corner
# ============================================================================

source flow/common/setup.tcl
source flow/chip/checks.tcl
load_stage pdn

set block   [ord::get_db_block]
set reports $build_dir/reports

# The forwarded clock reaches its pin through an output pad, as the result
# bytes do, and no tree will be built on that path. Both result clocks are
# timed as propagated, so that res_clk carries the pad's delay that the bytes
# are measured against; until the tree, the bytes' registers read the slow
# clock edge of an unbuffered net.
set_propagated_clock [get_clocks {res_clk_div res_clk}]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chain k runs from its scan_in pad straight into lane k, as the RTL joins
# them, and from the lane's scan_out through a lockup latch and a quarter of
# the chip's flops to its scan_out pad. The lanes' inputs then match the RTL
# in function mode. The quarters split the flops west from east, then north
# from south, so each lies beside its lane.
proc split_half {items axis} {
    set keyed {}
    foreach item $items {
        set inst [expr {[string match *ITerm* $item] ? [$item getInst] : $item}]
        lappend keyed [list [lindex [$inst getLocation] $axis] $item]
    }
    set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
    set middle [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}

# Timing-driven placement may have resized some scan flops already
set flop_cells [regsub {_[0-9]+$} $scan_flop {_*}]
set flops {}
foreach inst [$block getInsts] {
    if {[string match $flop_cells [[$inst getMaster] getName]]} { lappend flops $inst }
}
lassign [split_half $flops 0] west east
lassign [split_half $west 1] west_south west_north
lassign [split_half $east 1] east_south east_north

source flow/chip/pads.tcl
source flow/scripts/scan_stitch.tcl
set chain 0
foreach quarter [list $west_north $west_south $east_north $east_south] {
    set lane u_core.u_lane$chain
    set lane_clock [[[$block findITerm $lane/$lane_clock_pin] getNet] getName]
    set to [[pad_of_port scan_out\[$chain\]] getName]/c2p
    set count [scan_stitch $lane/scan_out $to $quarter $scan_buffer $scan_lockup $scan_trees \
        $lane_clock]
    puts "place: chain $chain takes $count flops behind lane $chain"
    incr chain
}

# Each chain walked from the lane's scan output: flops, lockup latches and
# the pins it ends on
proc chain_walk {net} {
    set flops 0
    set latches 0
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set master [[$iterm getInst] getMaster]
            if {$pin eq "SCD"} {
                incr flops
            } elseif {$pin eq "D" && [$master getName] eq $::scan_lockup} {
                incr latches
            } else {
                continue
            }
            set next [[[$iterm getInst] findITerm Q] getNet]
        }
        if {$next eq ""} break
        set net $next
    }
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend ends [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    list $flops $latches $ends
}
for {set chain 0} {$chain < 4} {incr chain} {
    # The lane's scan_in comes from its pad, through buffers and inverter
    # pairs at most, which the placer's timing repair may have put in
    set net [[$block findITerm u_core.u_lane$chain/scan_in] getNet]
    set pad_in [[$block findITerm [[pad_of_port scan_in\[$chain\]] getName]/p2c] getNet]
    set inverted 0
    while {$net ne $pad_in} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            error "place: lane $chain's scan_in does not come from its scan_in pad"
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$inverted} { error "place: lane $chain's scan_in is its pad's inverse" }
    lassign [chain_walk [[$block findITerm u_core.u_lane$chain/scan_out] getNet]] flops latches ends
    puts "place: chain $chain runs $flops flops and $latches lockup latches into $ends"
    set pad_out [[pad_of_port scan_out\[$chain\]] getName]/c2p
    if {$pad_out ni $ends} { error "place: chain $chain ends at $ends" }
}

# ----------------------------------------------------------------------------
# Lane output buffers
# ----------------------------------------------------------------------------

# Moves every load of NET but the driver onto a new net driven by a buffer of
# MASTER at X, Y, and returns the buffer
proc buffer_loads {net master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set master [[ord::get_db] findMaster $lane_output_buffer]
set buffered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_cell} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "scan_out"} continue
        set box [$iterm getBBox]
        buffer_loads $net $master [scan_name "[$inst getName]_[[$iterm getMTerm] getName]_buffer"] \
            [$box xMin] [$box yMin]
        incr buffered
    }
}
puts "place: $buffered lane outputs buffered at their pins"

# ----------------------------------------------------------------------------
# Reset, scan enable and test mode trees
# ----------------------------------------------------------------------------

proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Groups of at most LIMIT pins, by halving the set at its median along x and
# y in turn
proc tree_groups {pins limit {axis 0}} {
    if {[llength $pins] <= $limit} { return [list $pins] }
    lassign [split_half $pins $axis] low high
    concat [tree_groups $low $limit [expr {1 - $axis}]] [tree_groups $high $limit [expr {1 - $axis}]]
}

# Rebuilds the loads of NET as a tree: leaves of at most tree_leaf_loads
# pins, each level above grouping the buffers below it by position in the
# same way, up to one buffer at the net's driver
proc build_tree {net master name} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend pins $iterm }
    }
    set level 0
    while {[llength $pins] > $::tree_leaf_loads} {
        set inputs {}
        set index 0
        foreach group [tree_groups $pins $::tree_leaf_loads] {
            set branch [odb::dbNet_create [ord::get_db_block] ${name}_${level}_$index]
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $branch
            }
            lassign [centre $group] x y
            set buffer [odb::dbInst_create [ord::get_db_block] $master ${name}_${level}_${index}_buffer]
            [$buffer findITerm X] connect $branch
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend inputs [$buffer findITerm A]
            incr ::tree_buffers
            incr index
        }
        foreach iterm $inputs { $iterm connect $net }
        set pins $inputs
        incr level
    }
}

# The leaf loads of NET behind any buffers that the placer's repair put in,
# and those buffers
proc tree_leaves {net} {
    set leaves {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lassign [tree_leaves [[$inst findITerm X] getNet]] below inside
            lappend leaves {*}$below
            lappend buffers $inst {*}$inside
        } else {
            lappend leaves $iterm
        }
    }
    list $leaves $buffers
}

# Roots: every net driven by a cell other than a buffer whose leaves hold
# reset pins (the reset controller's outputs and the sample-domain reset
# gate), and scan_en and test_mode. A root's buffers are taken out and its
# leaves rebuilt as one planned tree.
set roots {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set resets 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "RESET_B" || [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            incr resets
        }
    }
    if {$driver eq "" || [string match sg13g2_buf_* [[$driver getMaster] getName]] || !$resets} continue
    lassign [tree_leaves $net] leaves
    set reset_leaves [llength [lsearch -all [lmap iterm $leaves { [$iterm getMTerm] getName }] RESET_B]]
    if {$reset_leaves > $tree_net_loads} { lappend roots $net }
}
foreach port $tree_ports {
    lappend roots [[$block findITerm [[pad_of_port $port] getName]/p2c] getNet]
}

set tree_master [[ord::get_db] findMaster $tree_buffer]
set top_master  [[ord::get_db] findMaster $tree_top_buffer]
set trees 0
foreach net [lsort -unique $roots] {
    lassign [tree_leaves $net] loads buffers
    if {[llength $loads] <= $tree_net_loads} continue
    # The loads go back to the root first, and the buffers come out from
    # the leaves up, so that each buffer's output net is left with nothing
    # and is removed with it
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    foreach buffer [lreverse $buffers] {
        set output [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
            odb::dbNet_destroy $output
        }
    }
    set name tree_[scan_name [$net getName]]
    set ::tree_buffers 0
    lassign [centre $loads] x y
    set top [buffer_loads $net $top_master $name $x $y]
    build_tree [[$top findITerm X] getNet] $tree_master $name
    puts "place: [$net getName] reaches [llength $loads] loads through a tree of\
        [expr {$::tree_buffers + 1}] buffers in place of [llength $buffers]"
    incr trees
}
if {!$trees} { error "place: no reset net got a planned tree" }

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
connect_supplies
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Clocks reach every register and no loop or generated clock is left open,
# and no end is unconstrained but those that sign-off takes as constrained
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks \
    > $reports/place_check_setup.rpt
require_empty $reports/place_check_setup.rpt "place: the constraints leave gaps"
chip_timed $reports/place_open_ends.rpt

# Every cell is on the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Data nets keep the library's slew, load and fanout limits; clock pins wait
# for the tree, and the pads' board loads lie beyond their own limits
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
run_hook stage_checks placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 3 > $reports/place_slack.rpt
report_tns -digits 3             >> $reports/place_slack.rpt
report_worst_slack -min -digits 3 >> $reports/place_slack.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format json \
    > $reports/place_paths.json
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
    > $reports/place_paths.rpt
report_design_area > $reports/place_area.rpt

save_stage place
write_verilog $build_dir/place.v
