# ============================================================================
# finish.tcl
# Chip final database, DEF and netlist, with antenna and wiring checks
# ============================================================================

source flow/common/setup.tcl
source flow/chip/corners.tcl
source flow/chip/checks.tcl
load_stage ring
set_propagated_clock [all_clocks]

set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_antennas -report_file $reports/finish_antennas.rpt
check_placement -verbose
connect_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
chip_timed $reports/finish_open_ends.rpt
run_hook stage_checks placement routed antennas

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The database and DEF are written before any extraction, which would drop
# the router's patches
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
