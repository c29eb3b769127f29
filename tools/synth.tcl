# ============================================================================
# synth.tcl
# Synthesis script for one level of the chip
# ============================================================================

# Settings come from the environment, as tools/flow.mk sets them:
#   SYNTH_TOP, SYNTH_FILES, SYNTH_BLACKBOXES, SYNTH_SDC, SYNTH_LIBS,
#   SYNTH_LEFS, SYNTH_DONT_USE, SYNTH_OUT (folder), THREADS

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq "" && $name ni {SYNTH_BLACKBOXES}} { error "synth.tcl: $name is not set" }
    return $default
}

set top    [setting SYNTH_TOP]
set out    [setting SYNTH_OUT]
file mkdir $out

set_thread_count [setting THREADS 4]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first Liberty file sets the units, so the kit's cells come first and macros last
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
set_dont_use [setting SYNTH_DONT_USE]

# Wires come from the technology, not from the library's wire load model
foreach lef [setting SYNTH_LEFS] { read_lef $lef }

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so equivalence pairs them and the
# scan swap finds every one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules are kept for the per-module report; logic still crosses their borders
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set boxes {}
foreach box [setting SYNTH_BLACKBOXES] { lappend boxes -blackbox $box }
read_rtl -top $top {*}$boxes [setting SYNTH_FILES]

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Instantiated clock gates stay, also where the enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]
if {[llength $gates]} { set_dont_touch $gates }

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

report_results           > $out/results.rpt
report_cell_usage        > $out/cells_by_module.rpt
report_cell_usage -flat  > $out/cells.rpt
report_estimate          > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt

write_netlist -flat -paths $out/synth.v
