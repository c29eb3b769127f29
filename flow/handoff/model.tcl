# ============================================================================
# model.tcl
# Timing model of a level at one corner
# ============================================================================

# Each corner is written in a session of its own with that corner's views
# alone; with several loaded, the fast model takes slow clock-to-output
# delays. The ports' driving cells are left out, since the model would count
# them into every arc and the level above drives the ports with its own cells.
source flow/common/setup.tcl
source flow/handoff/load.tcl
load_final

set corner $handoff_corners

set channel [open $build_dir/${top}_func.sdc]
set lines [lsearch -all -inline -not -glob [split [read $channel] \n] set_driving_cell*]
close $channel
file mkdir $build_dir/work
set undriven $build_dir/work/${top}_func_undriven.sdc
set channel [open $undriven w]
puts $channel [join $lines \n]
close $channel
read_sdc $undriven

write_timing_model -library_name ${top}_$corner $build_dir/${top}_$corner.lib
puts "$::env(FLOW_STAGE): $corner model from the function-mode constraints"
