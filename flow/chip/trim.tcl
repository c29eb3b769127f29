# ============================================================================
# trim.tcl
# Last targeted repairs on the routed, repaired chip
# ============================================================================

# Two items that the routed repair leaves to sign-off's own reading get a
# change of their own here, on extracted parasitics of the routed layout:
# the lanes' scan joints and the load limits. Only the nets that these
# changes touch are routed again.
source flow/common/setup.tcl
source flow/chip/corners.tcl
source flow/chip/checks.tcl
load_stage eco
set_propagated_clock [all_clocks]
add_shift_scenes

set block   [ord::get_db_block]
set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# As in the routed repair, the port nets are left to their pin loads
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $build_dir/trim_extracted.spef
set ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {POWER GROUND}} { lappend ports [$net getName] }
}
exec python3 flow/scripts/drop_spef_nets.py $build_dir/trim_extracted.spef $build_dir/trim.spef \
    {*}[lsort -unique $ports]
read_spef $build_dir/trim.spef
report_scenes "trim: routed"

remove_fillers
foreach inst [$block getInsts] { set ::master_before([$inst getName]) [[$inst getMaster] getName] }

# ----------------------------------------------------------------------------
# Lane scan joints
# ----------------------------------------------------------------------------

# Each lane's scan_out reaches a lockup latch, which closes on the chip's
# tree while the lane launches on its own, later one. The lane's timing view
# showed chip run 21's repair +0.010 ns of hold at lane 3's latch, which
# sign-off read as -0.036 ns at the fast corner and the flat lanes as
# -0.052 ns. A delay cell ahead of each latch's input leaves hold in hand
# whatever the lanes' insertion; the latch is open for half a cycle, so shift
# setup keeps several nanoseconds.
set delays 0
foreach lane [get_cells -filter "ref_name == $lane_cell" *] {
    set latch [get_full_name $lane]_scan_out_lockup
    set data [get_pins -quiet $latch/D]
    if {![llength $data]} { error "trim: [get_full_name $lane] has no lockup latch $latch" }
    insert_buffer -buffer_cell $scan_lockup_delay -load_pins $data \
        -buffer_name ${latch}_hold_delay -net_name ${latch}_hold_delay_net
    incr delays
}
if {$delays != 4} { error "trim: $delays lane scan joints, not 4" }
puts "trim: $delays delay cells ahead of the lanes' lockup latches"

# ----------------------------------------------------------------------------
# Load limits against sign-off's extraction
# ----------------------------------------------------------------------------

# Sign-off's slow extraction prices capacitance 1.12 times the kit's rules
# that the flow extracts with (its SPEF's C_UNIT). Chip run 21's repair left
# bank4 A_DOUT[27] under the SRAM's 64 fF by its own reading, and sign-off
# read 65.42 fF; every load limit keeps that share in hand here.
repair_design -cap_margin $trim_cap_margin
report_scenes "trim: repaired"

# ----------------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------------

proc changed {inst} {
    set name [$inst getName]
    expr {![info exists ::master_before($name)] || $::master_before($name) ne [[$inst getMaster] getName]}
}
set moved {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
        $inst setPlacementStatus FIRM
    } elseif {![changed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    } elseif {[changed $inst]} {
        lappend moved [$inst getName]
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
filler_placement $fill_cells
connect_supplies
puts "trim: [llength $moved] new or resized cells"

global_route -start_incremental
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[changed [$iterm getInst]]} {
            odb::dbWire_destroy $wire
            incr rerouted
            break
        }
    }
}
global_route -end_incremental
puts "trim: $rerouted nets routed again"

repair_antennas $antenna_cell -ratio_margin $antenna_margin
set_thread_count $route_threads
detailed_route -output_drc $reports/trim_drc.rpt -verbose 1
run_hook after_detailed_route $reports/trim_drc_left.rpt

# Signal nets of the router's markers, from its report
proc marker_nets {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set names {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { lappend names $name }
    }
    lsort -unique $names
}

# A marker that stays takes its nets' wires out, and they are routed again
# from their guides, up to three times: on chip run 21's layout one short
# between two of the rerouted nets stayed after the first route
for {set round 1} {$round <= 3} {incr round} {
    set names [marker_nets $reports/trim_drc_left.rpt]
    if {![llength $names]} break
    global_route -start_incremental
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/trim_drc.rpt -verbose 1
    run_hook after_detailed_route $reports/trim_drc_left.rpt
    puts "trim: round $round routed [llength $names] nets of markers again"
}
set_thread_count $::env(THREADS)
connect_supplies

save_stage trim

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
chip_timed $reports/trim_open_ends.rpt
set channel [open $reports/trim_drc_left.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "trim: $markers router markers left for the decks"
run_hook stage_checks placement routed
