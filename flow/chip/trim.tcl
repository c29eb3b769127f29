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

# A net of one load routed longer than this, in um, takes this repeater
# halfway between its pins (below). With sign-off's 1.3 ohm and 0.175 fF per
# um on such a net, the slew at its end comes to about 2.5e-7 ns times the
# square of its length, which reaches 88% of the cells' common 2.5 ns input
# limit near 2,970 um; at 2,000 um the 48 nets that took repeaters left the
# route 410 markers.
set trim_repeat_length 2800.0
set trim_repeater      sg13g2_buf_4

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

# A net of one load routed far round the congested channels can carry far
# more resistance than the flow's extraction, which takes vias as shorts, can
# see: net25497 of chip run 21, 3.3 mm of wire between pins 560 um apart,
# read 1,738 ohm and 1.07 ns of slew here, but 4,322 ohm and 2.578 ns at
# sign-off, over its load's 2.507 ns limit. Each such net longer than
# trim_repeat_length takes a repeater halfway between its pins, and both
# halves are routed again.
set repeater [[ord::get_db] findMaster $trim_repeater]
if {$repeater eq "NULL"} { error "trim: no cell $trim_repeater" }
set repeated {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] < $trim_repeat_length * [$block getDbUnitsPerMicron]} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
    lassign [$net getITerms] first second
    set load [expr {[$first isOutputSignal] ? $second : $first}]
    set driver [expr {[$first isOutputSignal] ? $first : $second}]
    if {![$driver isOutputSignal] || [$load isOutputSignal]} continue
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([[$driver getBBox] xMin] + [[$load getBBox] xMin]) / 2.0 / $dbu}]
    set y [expr {([[$driver getBBox] yMin] + [[$load getBBox] yMin]) / 2.0 / $dbu}]
    set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    set name trim_repeater_[llength $repeated]
    insert_buffer -buffer_cell $trim_repeater -load_pins $pin -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
    lappend repeated [$net getName]
}
puts "trim: [llength $repeated] nets over $trim_repeat_length um of one load take a repeater: $repeated"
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
# from their guides, up to five times: on chip run 21's layout one short
# between two of the rerouted nets stayed after the first route
for {set round 1} {$round <= 5} {incr round} {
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
