# ============================================================================
# picture.tcl
# Layout picture of a chip stage from its DEF
# ============================================================================

# Run in OpenROAD with a display (offscreen serves); reads the kit views as
# the stages do, then STAGE's DEF, and writes IMAGE
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(BUILD_DIR)/$::env(STAGE).def

gui::set_display_controls "Instances/StdCells" visible false
gui::set_display_controls "Instances/Pads" visible true
save_image -resolution 2.5 $::env(IMAGE)
exit
