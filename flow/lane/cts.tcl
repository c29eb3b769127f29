# ============================================================================
# cts.tcl
# Lane clock tree, timing repair behind it and legal placement
# ============================================================================

source flow/common/setup.tcl
source flow/lane/corners.tcl
load_stage place

set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set_wire_rc -clock -layers $clock_layers
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
report_cts -out_file $reports/cts_tree.rpt

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival once the tree is
# built, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layers $clock_layers

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
require_empty $reports/cts_limits.rpt "cts: nets over the slew, load or fanout limits"
require_slack cts
run_hook stage_checks placement timed setup hold limits

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_clock_latency -corner slow -digits 3 >  $reports/cts_clock.rpt
report_clock_latency -corner fast -digits 3 >> $reports/cts_clock.rpt
report_clock_skew -setup -digits 3 >> $reports/cts_clock.rpt
report_clock_skew -hold -digits 3  >> $reports/cts_clock.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} >  $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} >> $reports/cts_paths.rpt
report_design_area > $reports/cts_area.rpt

save_stage cts
