# ============================================================================
# pdn.tcl
# Chip power grid: ring, straps, rails, macro grids, pads
# ============================================================================

source flow/common/setup.tcl
load_stage floorplan

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Cells and lanes
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# SRAMs: the array supply joins the core supply
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# Pad ring, as the floorplan joined it
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# SRAM supply pins run upright on Metal4: Metal5 stripes cross them and meet
# the core's TopMetal1 straps
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
    -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Lane supply pins are its TopMetal1 straps: the core's TopMetal2 straps
# meet them and nothing else is drawn over a lane
define_pdn_grid -name lane -macro -cells {swell_lane} -voltage_domains CORE \
    -halo $macro_halo
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

pdngen

# ----------------------------------------------------------------------------
# Pad ring supplies
# ----------------------------------------------------------------------------

# The I/O supplies run only in the pad ring, where the pads join them by
# abutment. Each supply also gets a strip along each side, laid on its own
# rail band on TopMetal1, where every pad and filler carries that supply
# across its width, so that the net is one piece of wire as well. The strips
# end just inside the corner cells, whose views carry the rails' turns: over
# the turns themselves the cells' chamfers would leave notches. TopMetal2 is
# no place for them, since the supply pads hold plates of other nets there.
proc pad_ring_wire {net_name band} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $::io_ring_layer]
    set net   [$block findNet $net_name]
    $net setSpecial
    set wire  [odb::dbSWire_create $net ROUTED]
    set die   [expr {[[$block getDieArea] xMax]}]
    lassign [lmap edge $band {expr {round(($::io_offset + $edge) * $dbu)}}] near far
    set start [expr {round(($::io_offset + $::io_length - $::io_ring_overlap) * $dbu)}]
    set end   [expr {$die - $start}]
    odb::dbSBox_create $wire $layer $start $near $end $far STRIPE
    odb::dbSBox_create $wire $layer $start [expr {$die - $far}] $end [expr {$die - $near}] STRIPE
    odb::dbSBox_create $wire $layer $near $start $far $end STRIPE
    odb::dbSBox_create $wire $layer [expr {$die - $far}] $start [expr {$die - $near}] $end STRIPE
}
pad_ring_wire IOVDD $io_vdd_band
pad_ring_wire IOVSS $io_vss_band

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS IOVDD IOVSS} {
    check_power_grid -net $net -floorplanning
}

save_stage pdn
