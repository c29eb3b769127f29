# ============================================================================
# floorplan.tcl
# Lane outline, rows, tracks, pins and scan flops
# ============================================================================

source flow/common/setup.tcl

read_verilog $::env(NETLIST)
link_design $top
read_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is sized for the cells after the scan swap: each register counts
# at the scan flop's area
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan  [[ord::get_db] findMaster $scan_flop]
set scan_area [expr {double([$scan getWidth]) * [$scan getHeight]}]

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
foreach register [all_registers -edge_triggered -cells] {
    set master [[$block findInst [get_full_name $register]] getMaster]
    set area [expr {$area + $scan_area - double([$master getWidth]) * [$master getHeight]}]
}
set area [expr {$area / $dbu / $dbu}]

set site_width  [expr {double([[$scan getSite] getWidth]) / $dbu}]
set row_height  [expr {double([[$scan getSite] getHeight]) / $dbu}]
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {ceil($area * 100.0 / $utilization / $core_height / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, %.1f%% used" \
    $area $core_width $core_height $die_width $die_height [expr {100.0 * $area / $core_width / $core_height}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Signal layers follow the cells' grid: sites across, a ninth of a row upward
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
run_hook after_tracks

set_routing_layers -signal [join $signal_layers -]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} { error "floorplan: no port matches $pattern" }
        foreach port $ports { lappend names [get_name $port] }
    }
    return $names
}

set east  [port_names $pins_east]
set south [port_names $pins_south]
set_io_pin_constraint -pin_names $east  -region right:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers $pin_layer_east -ver_layers $pin_layer_south \
    -corner_avoidance $pin_corner_gap -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/scripts/scan_swap.tcl
puts "floorplan: [scan_swap $scan_flop $scan_enable] registers now $scan_flop"

save_stage floorplan
