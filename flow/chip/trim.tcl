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
source flow/chip/routed.tcl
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

extract_routed trim
report_scenes "trim: routed"

remove_fillers
snapshot_masters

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

set moved 0
foreach inst [$block getInsts] { incr moved [changed $inst] }
place_changed
puts "trim: $moved new or resized cells"

set rerouted [reroute_changed]
puts "trim: $rerouted nets routed again"

repair_antennas $antenna_cell -ratio_margin $antenna_margin
route_changed trim

# The markers that stay are mended by close_route: on chip run 21's layout
# one short between two of the rerouted nets stayed after the first route
close_route trim
connect_supplies

save_stage trim

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

closing_checks trim
