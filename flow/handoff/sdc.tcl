# ============================================================================
# sdc.tcl
# Constraints of one mode on the final layout
# ============================================================================

# Port budgets that follow the mean clock arrival take it from the final
# layout with every corner loaded, so the one file holds at all three
source flow/common/setup.tcl
source flow/handoff/load.tcl
load_final

set mode $::env(HANDOFF_MODE)
foreach sdc $::env(HANDOFF_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
set written $build_dir/${top}_$mode.sdc
write_sdc $written

# With several corners loaded the writer names the slow library in each
# set_driving_cell, which a session of another corner lacks; the cell alone
# lets each corner take its own
set channel [open $written]
set text [regsub -all -line {^(set_driving_cell) -library \S+} [read $channel] {\1}]
close $channel
set channel [open $written w]
puts -nonewline $channel $text
close $channel
puts "$::env(FLOW_STAGE): $mode constraints from [join $::env(HANDOFF_SDC) {, }]"
