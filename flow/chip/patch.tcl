# ============================================================================
# patch.tcl
# Functional ECO of the RTL repairs on the balanced layout
# ============================================================================

# The layout is built from the RTL that flow/chip/layout_rtl.patch restores,
# and the repairs after it enter here. New registers come with their cones,
# copied from the synthesized netlist of the current RTL by
# flow/scripts/eco_cones.py. Three changes to existing logic are made by
# hand below, each checked against the structure it expects.
source flow/common/setup.tcl
source flow/chip/corners.tcl
source flow/chip/checks.tcl
source flow/chip/routed.tcl
load_stage skew
set_propagated_clock [all_clocks]
add_shift_scenes

set block   [ord::get_db_block]
set reports $build_dir/reports
report_scenes "patch: balanced layout"

remove_fillers
snapshot_masters

# The edits fall inside the global router's incremental window, so that it
# routes the nets they make as well as those they change
global_route -start_incremental

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "patch: no cell $name" }
    return $inst
}

proc eco_new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "patch: net $name exists already" }
    return [odb::dbNet_create $::block $name]
}

# The net on a cell's pin, made for an output that had none
proc eco_pin_net {name pin} {
    set iterm [[eco_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: $name has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        if {![$iterm isOutputSignal]} { error "patch: input $name/$pin is open" }
        set net [eco_new_net ${name}_$pin]
        $iterm connect $net
    }
    return $net
}

# A copy of a register's Q for new loads, an inverter on its Q_N, so that
# the register's own net keeps its loads and their timing
proc eco_copy {name} {
    set copy ${name}_eco_q
    set net [$::block findNet ${copy}_net]
    if {$net ne "NULL"} { return $net }
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_inv_1] $copy]
    [$cell findITerm A] connect [eco_pin_net $name Q_N]
    set net [eco_new_net ${copy}_net]
    [$cell findITerm Y] connect $net
    eco_place $cell $name
    incr ::eco_copies
    return $net
}

# {pin CELL PIN} or {net NAME}, the latter made on first use. A cone reads
# an existing register through its copy.
proc eco_net {reference} {
    lassign $reference kind first second
    if {$kind eq "pin" && $second eq "Q" && $first ni $::eco_registers} { return [eco_copy $first] }
    if {$kind eq "pin"} { return [eco_pin_net $first $second] }
    set net [$::block findNet $first]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $first] }
    return $net
}

# A new cell starts at its anchor and joins the anchor's fence, if any,
# which the legalizer would otherwise push it out of
proc eco_place {inst anchor} {
    set anchor_inst [eco_inst $anchor]
    set group [$anchor_inst getGroup]
    if {$group ne "NULL"} { $group addInst $inst }
    lassign [$anchor_inst getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set ::eco_start([$inst getName]) [list $x $y]
}

# The leaf of the neighbour's clock tree nearest to it that drives fewer
# than 8 sinks, the kit's fanout limit
proc eco_leaf {neighbour} {
    set leaf [[[eco_inst $neighbour] findITerm CLK] getNet]
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$leaf getName] -> root]} {
        error "patch: $neighbour is clocked by [$leaf getName], not a leaf of a tree"
    }
    lassign [[eco_inst $neighbour] getLocation] x y
    set best {}
    foreach net [$::block getNets] {
        if {![string match clknet_leaf_*_$root [$net getName]]} continue
        if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> other] || $other ne $root} continue
        if {[llength [$net getITerms]] > 8} continue
        set driver [eco_output $net]
        if {$driver eq {}} continue
        lassign [[$driver getInst] getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best eq {}} { error "patch: no leaf of $root has room for another sink" }
    return [lindex $best 1]
}

# A delay cell from net SOURCE to pin LOAD, for hold. New scan hops take
# one at each end, since the new register and its neighbours can sit on
# different leaves of their tree; shift has a 40 ns cycle to spare.
proc eco_delay {source load name anchor} {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $::scan_lockup_delay] $name]
    [$cell findITerm A] connect $source
    set net [eco_new_net ${name}_net]
    [$cell findITerm X] connect $net
    $load connect $net
    eco_place $cell $anchor
    incr ::eco_delays
}

# The output pin that drives NET, or none
proc eco_output {net} {
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    return $driver
}

proc eco_driver {net} {
    set driver [eco_output $net]
    if {$driver eq {}} { error "patch: [$net getName] has no driver" }
    return $driver
}

# The net at the root of a buffer tree that drives NET
proc eco_root {net} {
    set name [$net getName]
    if {[info exists ::eco_roots($name)]} { return $::eco_roots($name) }
    set root $net
    for {set hops 0} {$hops < 32} {incr hops} {
        set driver [eco_output $root]
        if {$driver eq {} || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set root [[[$driver getInst] findITerm A] getNet]
    }
    set ::eco_roots($name) [$root getName]
    return [$root getName]
}

# The net of the tree that drives NET, nearest to CELL, that has room for
# another load within the kit's fanout limit of 8
proc eco_room {net cell} {
    set root [eco_root $net]
    lassign [[eco_inst $cell] getLocation] x y
    set best {}
    foreach other [$::block getNets] {
        set iterms [$other getITerms]
        if {[llength $iterms] > 8 || [$other getSigType] in {POWER GROUND CLOCK}} continue
        set driver [eco_output $other]
        if {$driver eq {} || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        if {[eco_root $other] ne $root} continue
        lassign [[$driver getInst] getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $other] }
    }
    if {$best eq {}} { error "patch: no net of the tree of $root has room near $cell" }
    return [lindex $best 1]
}

# A new register of the neighbour's kind, on its reset and scan enable
# trees and a leaf of its clock tree, and in the scan chain just ahead of it
proc eco_register {name neighbour} {
    set next [eco_inst $neighbour]
    set flop [odb::dbInst_create $::block [$next getMaster] $name]
    foreach pin {RESET_B SCE} {
        [$flop findITerm $pin] connect [eco_room [[$next findITerm $pin] getNet] $neighbour]
    }
    [$flop findITerm CLK] connect [eco_leaf $neighbour]
    set scan_in [$next findITerm SCD]
    set source [$scan_in getNet]
    set output [eco_new_net [lindex [split $name \$] 0]]
    [$flop findITerm Q] connect $output
    $scan_in disconnect
    eco_place $flop $neighbour
    eco_delay $source [$flop findITerm SCD] ${name}_scan_in_delay $neighbour
    eco_delay $output $scan_in ${name}_scan_out_delay $neighbour
    puts "patch: $name ahead of $neighbour, clocked by [[[$flop findITerm CLK] getNet] getName]"
    lappend ::eco_registers $name
}

proc eco_connect {name pin reference} {
    [[eco_inst $name] findITerm $pin] connect [eco_net $reference]
}

proc eco_gate {master name anchor pins} {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    foreach {pin reference} $pins {
        [$cell findITerm $pin] connect [eco_net $reference]
    }
    eco_place $cell $anchor
    incr ::eco_gates
}

# The source of a net through buffers, as {CELL PIN}
proc eco_source {net} {
    for {set hops 0} {$hops < 8} {incr hops} {
        set driver [eco_output $net]
        if {$driver eq {}} { return {} }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [list [$inst getName] [[$driver getMTerm] getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "patch: a chain of over 8 buffers ahead of [$net getName]"
}

set eco_registers {}
set eco_gates     0
set eco_copies    0
set eco_delays    0

# New registers and their cones
exec python3 flow/scripts/eco_cones.py --netlist $::env(PATCH_NETLIST) --layout $::env(PATCH_LAYOUT) \
    --out $build_dir/patch_cones.tcl
source $build_dir/patch_cones.tcl
puts "patch: [llength $eco_registers] registers, $eco_gates gates of their cones, $eco_copies copies of registers they read and $eco_delays scan delay cells"

# A delay cell ahead of each new register's D pin, unless a tie drives it.
# The new registers sit on leaves of their trees apart from the registers
# they read, and sign-off read a first layout's reset_hold to credit_pin
# path 0.007 ns short of hold at fast, which the flow's own reading did not
# show; each cone is a few gates deep within a 9.708 ns or 25 ns cycle.
set hold_delays 0
foreach name $eco_registers {
    set data [[eco_inst $name] findITerm D]
    set source [$data getNet]
    set driver [eco_driver $source]
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    $data disconnect
    eco_delay $source $data ${name}_hold_delay $name
    incr hold_delays
}
puts "patch: $hold_delays delay cells ahead of new registers' D pins"

# smp_credit follows credit_pin. The pad's own branch of the credit
# register's net, a chain of buffers and inverters that drive nothing else,
# moves to the new register, to Q_N where the net at the branch is the
# register's complement.
set credit     u_core.u_ingress.u_parser.credit\$_DFFE_PN0P_
set credit_pin u_core.u_ingress.u_parser.credit_pin\$_DFF_PN0_
set credit_net [[[eco_inst $credit] findITerm Q] getNet]

proc eco_repeater {iterm} {
    regexp {^sg13g2_(buf|inv)_\d+$} [[[$iterm getInst] getMaster] getName] -> kind
    return [expr {[info exists kind] ? $kind : ""}]
}

set branch [[eco_inst u_pad_smp_credit.u_pad] findITerm c2p]
while {[$branch getNet] ne $credit_net && [llength [[$branch getNet] getITerms]] == 2} {
    set driver [eco_driver [$branch getNet]]
    if {[eco_repeater $driver] eq ""} { error "patch: the pad's branch of credit meets [[$driver getInst] getName]" }
    set branch [[$driver getInst] findITerm A]
}
set inversions 0
set net [$branch getNet]
for {set hops 0} {$net ne $credit_net} {incr hops} {
    set driver [eco_driver $net]
    set kind [eco_repeater $driver]
    if {$hops == 8 || $kind eq ""} { error "patch: [$net getName] is not the credit register through repeaters" }
    if {$kind eq "inv"} { incr inversions }
    set net [[[$driver getInst] findITerm A] getNet]
}
set output [expr {$inversions % 2 ? "Q_N" : "Q"}]
$branch disconnect
$branch connect [eco_pin_net $credit_pin $output]
puts "patch: smp_credit takes credit_pin/$output at [[$branch getInst] getName]/[[$branch getMTerm] getName]"

# A pps level already high at the release is no edge: the edge's term
# pps_sync & ~pps_seen reads pps_seen | ~pps_armed for pps_seen
set seen  u_core.u_timebase.pps_seen\$_DFF_PN0_
set armed u_core.u_timebase.pps_armed\$_DFFE_PN0P_
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nand2_1] u_core.u_timebase.eco_seen_armed]
[$gate findITerm A] connect [eco_pin_net $seen Q_N]
[$gate findITerm B] connect [eco_pin_net $armed Q]
set seen_armed [eco_new_net u_core.u_timebase.eco_seen_armed_net]
[$gate findITerm Y] connect $seen_armed
eco_place $gate $seen
incr eco_gates
set moved {}
foreach iterm [[[[eco_inst $seen] findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin  [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] || $pin in {SCD D} || $inst eq $gate} continue
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {![$load isOutputSignal] && [[$load getMTerm] getName] ni {SCD D}} {
                error "patch: pps_seen reaches [[$load getInst] getName] through $name"
            }
        }
        continue
    }
    $iterm disconnect
    $iterm connect $seen_armed
    lappend moved $name/$pin
}
if {$moved ne {u_core.u_timebase._112_/A}} { error "patch: pps_seen fed $moved, not the edge's gate alone" }
puts "patch: the pps edge reads pps_armed at $moved"

# lane_busy reads no lane as busy until lanes_live is set: each of the
# busy register's cone inputs from a lane's cmd_ready reads cmd_ready |
# ~lanes_live
set busy  u_core.u_status.busy\$_DFF_PN0_
set live  u_core.lanes_live\$_DFF_PN0_
set nets  [list [[[eco_inst $busy] findITerm D] getNet]]
set seen_nets {}
set cmd_inputs {}
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[$net getName] in $seen_nets} continue
    lappend seen_nets [$net getName]
    set driver [eco_output $net]
    if {$driver eq {}} continue
    set inst [$driver getInst]
    if {[$inst isBlock] || [string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        set source [eco_source [$input getNet]]
        if {[llength $source] && [[[eco_inst [lindex $source 0]] getMaster] getName] eq $lane_cell} {
            if {[lindex $source 1] ne "cmd_ready"} { error "patch: busy reads lane pin $source" }
            lappend cmd_inputs $input
        } else {
            lappend nets [$input getNet]
        }
    }
}
if {[llength $cmd_inputs] != 4} { error "patch: busy reads cmd_ready at [llength $cmd_inputs] inputs, not 4" }
set idle [eco_pin_net $live Q_N]
set index 0
foreach input $cmd_inputs {
    set cell [$input getInst]
    set name u_core.u_status.eco_live_[incr index]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_or2_1] $name]
    set net [$input getNet]
    set gated [eco_new_net ${name}_net]
    $input disconnect
    $input connect $gated
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $idle
    [$gate findITerm X] connect $gated
    eco_place $gate [$cell getName]
    incr eco_gates
}
puts "patch: busy's four cmd_ready inputs read lanes_live"
report_scenes "patch: edited"

# ----------------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------------

# Every net that reaches a new cell keeps within the fanout limit, so no
# repair is needed around the edits
set crowded {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] <= 9} continue
    foreach iterm [$net getITerms] {
        if {[changed [$iterm getInst]]} {
            lappend crowded [$net getName]
            break
        }
    }
}
if {[llength $crowded]} { error "patch: nets over 8 loads at new cells: $crowded" }

set moved 0
foreach inst [$block getInsts] { incr moved [changed $inst] }
place_changed
set distances {}
foreach name [array names eco_start] {
    lassign $eco_start($name) x y
    lassign [[eco_inst $name] getLocation] px py
    lappend distances [list [expr {(abs($px - $x) + abs($py - $y)) / double([$block getDbUnitsPerMicron])}] $name]
}
puts "patch: $moved new cells"
foreach entry [lrange [lsort -real -decreasing -index 0 $distances] 0 4] {
    puts [format "patch: %s placed %.1f um from its anchor" [lindex $entry 1] [lindex $entry 0]]
}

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
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] < 2} continue
    if {[$net getWire] eq "NULL" && ![llength [$net getGuides]]} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { error "patch: [llength $unrouted] nets without wires or guides: [lrange $unrouted 0 9]" }
puts "patch: $rerouted nets routed again, beside the new ones"

repair_antennas $antenna_cell -ratio_margin $antenna_margin
route_changed patch
close_route patch
connect_supplies

set open {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}
if {[llength $open]} { error "patch: [llength $open] nets left without wires: [lrange $open 0 9]" }
report_scenes "patch: routed"

save_stage patch

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

closing_checks patch
