# ============================================================================
# place.tcl
# Lane placement, scan stitching and timing at the slow corner
# ============================================================================

source flow/common/setup.tcl
load_stage pdn

set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The scan ports get buffers of their own when the chain is stitched
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

source flow/scripts/scan_stitch.tcl
set flops {}
foreach register [all_registers -edge_triggered -cells] {
    lappend flops [[ord::get_db_block] findInst [get_full_name $register]]
}
puts "place: [scan_stitch $scan_in $scan_out $flops $scan_buffer] flops in the chain"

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

# Every endpoint is constrained
check_setup -verbose > $reports/place_check_setup.rpt
require_empty $reports/place_check_setup.rpt "place: the constraints leave gaps"

# Every cell is on the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Data nets keep the library's slew, load and fanout limits; clock pins wait
# for the tree, so their pulse widths are judged after it
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
require_empty $reports/place_limits.rpt "place: nets over the slew, load or fanout limits"
run_hook stage_checks placement power_grid timed

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 3 > $reports/place_slack.rpt
report_tns -digits 3             >> $reports/place_slack.rpt
report_worst_slack -min -digits 3 >> $reports/place_slack.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format json \
    > $reports/place_paths.json
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $reports/place_paths.rpt
report_design_area > $reports/place_area.rpt

save_stage place
write_verilog $build_dir/place.v

# ----------------------------------------------------------------------------
# Route estimate and supply drop
# ----------------------------------------------------------------------------

# Both run on the saved placement and change nothing that the next stage reads
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt

# Inputs toggle once in ten cycles until a workload's activity is read; the
# drop is fed from the straps, which are the lane's supply pins
set_power_activity -input -activity 0.1
report_power > $reports/place_power.rpt
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $reports/place_drop_$net.csv
}
