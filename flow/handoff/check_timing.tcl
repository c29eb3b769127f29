# ============================================================================
# check_timing.tcl
# Parasitics and constraints read back at one corner
# ============================================================================

source flow/common/setup.tcl
source flow/handoff/load.tcl
load_final

set stage  $::env(FLOW_STAGE)
set corner $handoff_corners
set mode   $::env(HANDOFF_MODE)
read_sdc $build_dir/${top}_$mode.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Drivers without parasitics are allowed only on nets that reach no load,
# such as the open second outputs of flops
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "$stage: unread annotation report:\n$text"
}
set loaded {}
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { error "$stage: no pin or port $name" }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} { lappend loaded $name }
}
if {$partial || [llength $loaded]} {
    error "$stage: $partial drivers partly annotated, [llength $loaded] loaded nets without parasitics: [lrange $loaded 0 10]"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Slack is printed for the record; sign-off judges it, so the run record
# checks only that the files read back and every register is clocked
set setup [worst_slack -max]
set hold  [worst_slack -min]
set summary [format "%s %s, every loaded net annotated (%d drivers of no load left), setup %+.3f ns, hold %+.3f ns" \
    $mode $corner $unannotated $setup $hold]
puts "$stage: $summary"
run_hook note readback pass $summary
run_hook stage_checks clocked
