# ============================================================================
# picture.tcl
# Layout picture of a chip stage from its DEF
# ============================================================================

# Run in OpenROAD with a display (offscreen serves); reads the kit views as
# the stages do, then STAGE's DEF, and writes IMAGE. With CELLS=1 the
# standard cells are drawn too, and the signal wires are left out, which at
# this scale would cover every cell.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(BUILD_DIR)/$::env(STAGE).def

set cells [expr {[info exists ::env(CELLS)] && $::env(CELLS)}]
gui::set_display_controls "Instances/StdCells" visible $cells
gui::set_display_controls "Instances/Pads" visible true
if {$cells} {
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
}
save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
exit
