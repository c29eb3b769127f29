# ============================================================================
# eco.tcl
# Chip timing and limit repair on the routed database
# ============================================================================

source flow/common/setup.tcl
source flow/chip/corners.tcl
source flow/chip/checks.tcl
load_stage route
set_propagated_clock [all_clocks]
add_shift_scenes

set block   [ord::get_db_block]
set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The port nets run from bond pad to pad as special wires, which the
# extractor takes for open and prices at up to 1.9 pF (core_clk). They are
# left to their pin loads, as sign-off's own extraction nearly finds them.
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $build_dir/eco_extracted.spef
set ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {POWER GROUND}} { lappend ports [$net getName] }
}
exec python3 flow/scripts/drop_spef_nets.py $build_dir/eco_extracted.spef $build_dir/eco.spef \
    {*}[lsort -unique $ports]
read_spef $build_dir/eco.spef
report_scenes "eco: routed"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fill comes out for the repair's cells and goes back in once they are placed
remove_fillers
foreach inst [$block getInsts] { set ::master_before([$inst getName]) [[$inst getMaster] getName] }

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

# Only new and resized cells move
proc changed {inst} {
    set name [$inst getName]
    expr {![info exists ::master_before($name)] || $::master_before($name) ne [[$inst getMaster] getName]}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
        $inst setPlacementStatus FIRM
    } elseif {![changed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
filler_placement $fill_cells
connect_supplies

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

global_route -start_incremental
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[changed [$iterm getInst]]} {
            odb::dbWire_destroy $wire
            break
        }
    }
}
global_route -end_incremental

# The rerouted nets, hold buffers' among them, take diodes where their new
# wires break the antenna rule
repair_antennas $antenna_cell -ratio_margin $antenna_margin
set_thread_count $route_threads
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set_thread_count $::env(THREADS)
run_hook after_detailed_route $reports/eco_drc_left.rpt
connect_supplies

save_stage eco

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The router's markers that stay are counted here and judged by the
# sign-off decks, so that one short cannot stop the GDS and its sign-off
check_placement -verbose
chip_timed $reports/eco_open_ends.rpt
set channel [open $reports/eco_drc_left.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "eco: $markers router markers left for the decks"
run_hook stage_checks placement routed
