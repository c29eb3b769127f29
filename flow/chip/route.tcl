# ============================================================================
# route.tcl
# Chip antenna guards, global route, repair, fill and detailed route
# ============================================================================

source flow/common/setup.tcl
source flow/chip/corners.tcl
source flow/chip/checks.tcl
load_stage cts
set_propagated_clock [all_clocks]
# The shift scenes are the only ones in which scan_en switches, so the
# design repair below finds the scan-enable nets' slew only in them: without
# them (chip run 43) a buf_1 kept 2.7 mm of scan-enable wire, and sign-off
# read 4.258 ns of slew at 25 SCE pins against 2.507 ns
add_shift_scenes

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Antenna guards at the lanes
# ----------------------------------------------------------------------------

# The lane's abstract states no antenna areas, so a net across its edge can
# break the rule in the GDS while the checks pass. A diode stands beside
# each lane input and beside each gate that a lane drives.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set guards 0
proc guard {net x y} {
    set name antenna_guard_$::guards
    set diode [odb::dbInst_create $::block $::diode_master $name]
    [$diode findITerm $::antenna_pin] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr ::guards
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_cell} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] eq $lane_clock_pin} continue
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            guard $net [$box xMin] [$box yMin]
        } else {
            foreach load [$net getITerms] {
                if {[$load isOutputSignal] || [[$load getInst] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                guard $net $x $y
            }
        }
    }
}
puts "route: $guards antenna guards at the lanes"
detailed_placement
connect_supplies

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Global routes price the clock nets far above their routed and extracted
# values (a leaf of 0.8 ns where sign-off reads 0.2), and repairs on them
# padded 1,800 hold ends and left the band overflowing. Here only slew, load
# and fanout are repaired, in both modes; timing is repaired on extracted
# parasitics once routed (eco.tcl).
estimate_parasitics -global_routing
repair_design
detailed_placement
connect_supplies
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes "route: global routes"

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------

# Plain fill cells only: decap cells break Metal1 spacing in the decks
filler_placement $fill_cells
connect_supplies

# The router always takes the same number of threads, so that a run repeats
# exactly; the thread count had followed the machine's load
set_thread_count $route_threads
puts "route: detailed route on $route_threads threads"

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set_thread_count $::env(THREADS)
run_hook after_detailed_route $reports/route_drc_left.rpt
connect_supplies

# The routed database is kept ahead of the checks, which can stop the stage
save_stage route

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The router's last markers are judged after the repair stage, which routes
# again the nets that it touches
check_placement -verbose
chip_timed $reports/route_open_ends.rpt
run_hook stage_checks placement routed
