# ============================================================================
# picture.tcl
# Layout picture of a chip stage from its DEF
# ============================================================================

# Run in OpenROAD with an offscreen display; reads the kit views as the
# stages do, then STAGE's DEF, and writes IMAGE at RESOLUTION um a pixel
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(BUILD_DIR)/$::env(STAGE).def
save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
exit
