# ============================================================================
# route.tcl
# Lane global and detailed routing, antennas and fill
# ============================================================================

source flow/common/setup.tcl
source flow/lane/corners.tcl
set ::clock_tree_built 1
load_stage cts

set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >  $reports/route_global_slack.rpt
report_worst_slack -min -digits 3 >> $reports/route_global_slack.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $reports/route_global_antennas.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Only where the wires cost the margin that the tree stage left
estimate_parasitics -global_routing
set missed 0
foreach corner {slow fast} {
    if {[worst_slack -corner $corner -max] < 0 || [worst_slack -corner $corner -min] < 0} { set missed 1 }
}
if {$missed} {
    global_route -start_incremental
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
puts "route: repair on global routes [expr {$missed ? "ran" : "not needed"}]"
require_slack route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
require_empty $reports/route_drc.rpt "route: the router left violations"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill cells alone: the kit's decap cells break Metal1 spacing
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $antennas antenna violations"
if {$antennas} { error "route: antenna violations are left, see $reports/route_antennas.rpt" }
run_hook stage_checks placement routed route_violations antennas

save_stage route
