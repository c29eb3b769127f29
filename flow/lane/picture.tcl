# ============================================================================
# picture.tcl
# Layout picture of the routed lane
# ============================================================================

# Run in OpenROAD with an offscreen display; writes IMAGE from the final DEF
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_def $::env(BUILD_DIR)/final.def

save_image -resolution 0.75 $::env(IMAGE)
exit
