# ============================================================================
# pdn.tcl
# Lane power grid: Metal1 rails and TopMetal1 straps
# ============================================================================

source flow/common/setup.tcl
load_stage floorplan

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The straps are the block's supply pins; the top joins them from TopMetal2
define_pdn_grid -name lane -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid lane -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer $strap_layer -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid lane -layers [list Metal1 $strap_layer]
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage pdn
