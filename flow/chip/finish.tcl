# ============================================================================
# finish.tcl
# Chip final database, DEF and netlist, with antenna and wiring checks
# ============================================================================

source flow/common/setup.tcl
source flow/chip/corners.tcl
source flow/chip/checks.tcl
load_stage route
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Pad connections
# ----------------------------------------------------------------------------

# A bond pad meets its pad's pin edge to edge, which leaves the port's net
# with no metal of its own, so extraction takes it for open. A TopMetal2
# wire from the pin's middle to the bond pad's joins the two.
set layer [[ord::get_db_tech] findLayer $pad_wire_layer]
set joined 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    set pad ""
    set bond ""
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {$master eq $bond_pad} {
            set bond $iterm
        } elseif {[string match sg13g2_IOPad* $master]} {
            set pad $iterm
        }
    }
    if {$pad eq "" || $bond eq ""} continue
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    foreach iterm [list $pad $bond] {
        set box [$iterm getBBox]
        $encoder addPoint [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $encoder end
    incr joined
}
puts "finish: $joined ports joined to their bond pads"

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
run_hook stage_checks placement routed route_violations antennas

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The database and DEF are written before any extraction, which would drop
# the router's patches
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
