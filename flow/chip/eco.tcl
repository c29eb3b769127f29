# ============================================================================
# eco.tcl
# Chip timing and limit repair on the routed database
# ============================================================================

source flow/common/setup.tcl
source flow/chip/corners.tcl
source flow/chip/checks.tcl
source flow/chip/routed.tcl
load_stage route
set_propagated_clock [all_clocks]
add_shift_scenes

set block   [ord::get_db_block]
set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

extract_routed eco
report_scenes "eco: routed"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fill comes out for the repair's cells and goes back in once they are placed
remove_fillers
snapshot_masters

# A clock buffer whose routed leaf reaches a register or SRAM clock pin with
# more slew than the aim takes the next size up
set upsized {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $eco_clock_slew} continue
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {![llength $driver] || [get_full_name $driver] in $upsized} continue
    set size [lsearch $eco_clock_buffers [get_property $driver ref_name]]
    if {$size < 0 || $size == [llength $eco_clock_buffers] - 1} continue
    replace_cell $driver [lindex $eco_clock_buffers [expr {$size + 1}]]
    lappend upsized [get_full_name $driver]
}
puts "eco: [llength $upsized] clock buffers sized up for slew"

repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
report_scenes "eco: repaired"

place_changed

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

reroute_changed

# The rerouted nets, hold buffers' among them, take diodes where their new
# wires break the antenna rule
repair_antennas $antenna_cell -ratio_margin $antenna_margin
route_changed eco
close_route eco
connect_supplies

save_stage eco

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The router's markers that stay were counted by close_route and are judged
# by the sign-off decks, so that one short cannot stop the GDS and its
# sign-off
closing_checks eco
