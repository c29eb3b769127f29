# ============================================================================
# estimate_spef.tcl
# Placement parasitics of a level for the timing checks
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)

source $::env(RC_FILE)
estimate_parasitics -placement -spef_file $::env(SPEF)
