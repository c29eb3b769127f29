# ============================================================================
# settings.tcl
# Hand-off views: level, corners and parasitics
# ============================================================================

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------

# HANDOFF_LEVEL names the level (lane, chip) whose settings give the top
source flow/$::env(HANDOFF_LEVEL)/settings.tcl

set handoff_db       $::env(HANDOFF_DB)
set handoff_corners  $::env(HANDOFF_CORNERS)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The flow and sign-off extract with the kit's pattern rules, one nominal
# model. The kit's separate min, nom and max sets (its *.magic.rules files)
# read 2.4 times that capacitance on the lane and are left aside, but their
# spread about their own nominal, 12% in capacitance and within 1.5% in
# resistance (which vias set), scales every capacitance of the slow and fast
# files. Sign-off makes its max-RC and min-RC corners the same way.
set capacitance_scale {slow 1.12 typ 1.00 fast 0.88}

# The platform's technology LEF gives no via layer but Cont a resistance, so
# the cut layers take the kit's own values per cut from its technology LEF
set kit_tech_lef     $::env(KIT_TECH_LEF)
