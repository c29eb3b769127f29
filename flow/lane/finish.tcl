# ============================================================================
# finish.tcl
# Lane final database, netlist and routed timing
# ============================================================================

source flow/common/setup.tcl
source flow/lane/corners.tcl
set ::clock_tree_built 1
load_stage route

set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Final database and netlist
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells $fill_cells $build_dir/final.v

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
require_empty $reports/final_limits.rpt "finish: nets over the slew, load or fanout limits"
require_slack finish
run_hook stage_checks placement routed route_violations antennas timed setup hold limits

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_clock_latency -corner slow -digits 3 >  $reports/final_clock.rpt
report_clock_latency -corner fast -digits 3 >> $reports/final_clock.rpt
report_clock_skew -setup -digits 3 >> $reports/final_clock.rpt
report_clock_skew -hold -digits 3  >> $reports/final_clock.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} >  $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} >> $reports/final_paths.rpt
report_design_area > $reports/final_area.rpt
