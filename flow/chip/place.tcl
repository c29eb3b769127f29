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

# Chain k runs from its scan_in pad through a quarter of the chip's flops into
# lane k, whose chain ends at the scan_out pad. The quarters split the flops
# west from east, then north from south, so each lies beside its lane.
proc split_half {flops axis} {
    set keyed {}
    foreach flop $flops { lappend keyed [list [lindex [$flop getLocation] $axis] $flop] }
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
    set from [[pad_of_port scan_in\[$chain\]] getName]/p2c
    set count [scan_stitch $from u_core.u_lane$chain/scan_in $quarter $scan_buffer \
        $scan_lockup $scan_trees]
    puts "place: chain $chain takes $count flops ahead of lane $chain"
    incr chain
}

# Each chain walked from its scan input: flops, lockup latches and the pin
# it ends on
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
        if {[[$iterm getInst] isBlock]} {
            lappend ends [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    list $flops $latches $ends
}
for {set chain 0} {$chain < 4} {incr chain} {
    set start [[$block findITerm [[pad_of_port scan_in\[$chain\]] getName]/p2c] getNet]
    lassign [chain_walk $start] flops latches ends
    puts "place: chain $chain runs $flops flops and $latches lockup latches into $ends"
    if {$ends ne "u_core.u_lane$chain/scan_in"} { error "place: chain $chain ends at $ends" }
}

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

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
