# ============================================================================
# report.tcl
# Slack by clock group and clock figures of a stage at one corner
# ============================================================================

# Runs as the stage report_STAGE_CORNER with that corner's views alone in
# LIBS, since a generated clock's latency mixes the corners of one session
source flow/common/setup.tcl
source flow/chip/checks.tcl

regexp {^report_(\w+)_(slow|fast)$} $::env(FLOW_STAGE) -> stage corner
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
# The extractor takes the port nets, which run from pad to bond pad as
# special nets, for open and keeps no parasitics, so every stage is read on
# placement estimates; sign-off extracts the final layout itself
estimate_parasitics -placement

set report $build_dir/reports/${stage}_$corner.rpt
set channel [open $report w]
foreach group $report_groups {
    set paths_max [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
    set paths_min [find_timing_paths -path_group $group -path_delay min -group_path_count 1]
    set setup --
    set hold --
    if {[llength $paths_max]} { set setup [format %+.3f [get_property [lindex $paths_max 0] slack]] }
    if {[llength $paths_min]} { set hold [format %+.3f [get_property [lindex $paths_min 0] slack]] }
    set line [format "%s: %s %-14s setup %7s ns  hold %7s ns" $stage $corner $group $setup $hold]
    puts $line
    puts $channel $line
}
run_hook stage_checks placement

foreach clock {core_clk smp_clk res_clk_div} {
    lassign [chip_clock_figures "$stage: $corner" $clock] insertion skew lags
    puts $channel [format "%s %s insertion %.3f skew %.3f" $corner $clock $insertion $skew]
}
close $channel
