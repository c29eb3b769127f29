# ============================================================================
# scan_stitch.tcl
# Stitches placed scan flops into one chain by location
# ============================================================================

# scan_stitch FROM TO FLOPS BUFFER ?LOCKUP? ?ORDER? ?FROM_CLOCK?: FROM is an input port or
# an INSTANCE/PIN output, TO an output port or an INSTANCE/PIN input, FLOPS
# odb instances of a scan flop (SCD, Q). The flops are grouped by the clock
# tree that reaches them: the root (port, pad, clock mux or divider register)
# and whether an odd number of inverters stands in between. Falling-edge
# groups come first, in the order of the root patterns in ORDER, and
# rising-edge groups after them, in the reverse order, so that no falling-edge
# flop takes its scan data straight from a rising-edge one. Each group runs up
# one half of its flops' box and down the other, row band by row band.
#
# Wherever the chain passes from one tree to another, out of a FROM pin of a
# hardened block clocked by net FROM_CLOCK, and into a TO pin of a hardened
# block, a LOCKUP latch (D, GATE_N, RESET_B, Q) stands between,
# clocked from the group before and open while that clock is low. Behind a
# rising-edge group it takes that group's clock, so that the next group
# still reads what the group launched on its last edge. Behind a
# falling-edge group it takes the clock ahead of the group's inverter, so
# that it passes the data in the same cycle. Every chain therefore shifts in
# exactly as many cycles as it holds flops. A port is joined
# through a new BUFFER cell at its pin, and whatever drove an output port
# before is taken off it. Returns the number of flops in the chain.

# A synchronizer's first stage never ends a group, so that its output reaches
# no other clock tree or block
set scan_sync_first {_sync\.stage1}
set scan_tie_cell   sg13g2_tiehi
set scan_tie_pin    L_HI

proc scan_terminal {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} { return [list port $bterm [$bterm getNet] [$bterm getBBox]] }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} { error "scan_stitch: no port or pin $name" }
    return [list pin $iterm [$iterm getNet] [$iterm getBBox]]
}

# A plain name from a flop's or pin's: brackets, escapes and slashes give way
proc scan_name {text} { regsub -all {[][\\/]} $text _ }

proc scan_net {name} {
    odb::dbNet_create [ord::get_db_block] [scan_name $name]
}

proc scan_place {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A buffer from net INPUT to net OUTPUT, at the centre of BOX
proc scan_buffer {master input output name box} {
    set buffer [odb::dbInst_create [ord::get_db_block] $master [scan_name $name]]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    scan_place $buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The driver of NET as {instance pin}, or {} for a port or no driver
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list [$iterm getInst] [[$iterm getMTerm] getName]] }
    }
    return {}
}

# Root and edge of the clock tree at FLOP's CLK pin. Buffers and clock gates
# are walked through, inverters flip the edge, anything else is the root.
proc scan_clock_tree {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} { error "scan_stitch: [$flop getName] has no clock" }
    set falling 0
    while 1 {
        if {[llength [$net getBTerms]]} {
            return [list [[lindex [$net getBTerms] 0] getName] $falling]
        }
        set driver [scan_driver $net]
        if {![llength $driver]} { return [list [$net getName] $falling] }
        set inst [lindex $driver 0]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_inv_* -
            sg13g2_clkinv_* { set falling [expr {!$falling}]; set input A }
            sg13g2_buf_* -
            sg13g2_clkbuf_* { set input A }
            sg13g2_*lgcp_*  { set input CLK }
            default         { return [list [$inst getName] $falling] }
        }
        set net [[$inst findITerm $input] getNet]
    }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# The half nearer FROM_X going up, the other half coming down, each band of
# two rows in the opposite direction to the one before
proc scan_order {flops from_x} {
    set xs {}
    foreach flop $flops { lappend xs [lindex [$flop getLocation] 0] }
    set xs [lsort -integer $xs]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set band [expr {2 * [[[lindex $flops 0] getMaster] getHeight]}]
    set first_left [expr {$from_x <= $middle}]

    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / $band}]
        set half [expr {($x < $middle) != $first_left}]
        if {$half} { set row [expr {-$row}] }
        set across [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $half $row $across $flop]
    }
    set ordered [lsort -integer -index 2 $keyed]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set ordered [lmap entry $ordered { lindex $entry 3 }]

    # The last flop that is no synchronizer's first stage moves to the end
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
        if {![regexp $::scan_sync_first [[lindex $ordered $index] getName]]} break
    }
    if {$index < 0} { error "scan_stitch: a group holds only synchronizer first stages" }
    set last [lindex $ordered $index]
    return [concat [lreplace $ordered $index $index] [list $last]]
}

# ----------------------------------------------------------------------------
# Lockup latches
# ----------------------------------------------------------------------------

# A latch from net INPUT beside FLOP, open while net CLOCK is low. Returns
# its output.
proc scan_lockup {master flop clock input} {
    lassign [$flop getLocation] x y
    scan_lockup_at $master [scan_name "[$flop getName]_lockup"] $x $y $clock $input
}

proc scan_lockup_at {master name x y clock input} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm D] connect $input
    [$latch findITerm GATE_N] connect $clock
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_tie_cell] "${name}_tie"]
    set high [scan_net "${name}_high"]
    [$tie findITerm $::scan_tie_pin] connect $high
    [$latch findITerm RESET_B] connect $high
    set output [scan_net "${name}_q"]
    [$latch findITerm Q] connect $output
    scan_place $latch $x $y
    scan_place $tie $x $y
    return $output
}

# ----------------------------------------------------------------------------
# Chain
# ----------------------------------------------------------------------------

# Removes INST if its outputs drive nothing, then the drivers that this leaves
# without loads, back to registers and ports (the tie cell or feed-through
# that stood in for the chain in the RTL)
proc scan_prune {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
        } else {
            lappend inputs $net
        }
    }
    if {[[$inst getMaster] isSequential]} return
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getBTerms]]} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {!$loads && $driver ne ""} { scan_prune $driver }
    }
}

# Place of a group in the chain: falling edges by ORDER, then rising edges by
# ORDER reversed; roots that ORDER does not name go after those it names
proc scan_rank {key order} {
    lassign $key falling root
    set rank [llength $order]
    for {set index 0} {$index < [llength $order]} {incr index} {
        if {[string match [lindex $order $index] $root]} {
            set rank $index
            break
        }
    }
    if {!$falling} { set rank [expr {2 * [llength $order] + 1 - $rank}] }
    return [list $rank $root]
}

proc scan_clock_net {flop} { [$flop findITerm CLK] getNet }

# The clock of a falling-edge flop ahead of the inverter that turns it
proc scan_true_clock {flop} {
    set net [scan_clock_net $flop]
    while 1 {
        set driver [scan_driver $net]
        if {![llength $driver]} break
        set inst [lindex $driver 0]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_inv_* - sg13g2_clkinv_* { return [[$inst findITerm A] getNet] }
            sg13g2_buf_* - sg13g2_clkbuf_* { set net [[$inst findITerm A] getNet] }
            default break
        }
    }
    error "scan_stitch: no inverter on the clock of [$flop getName]"
}

# The clock of the lockup latch behind FLOP's group
proc scan_lockup_clock {flop falling} {
    expr {$falling ? [scan_true_clock $flop] : [scan_clock_net $flop]}
}

proc scan_stitch {from to flops buffer_name {lockup_name ""} {order {}} {from_clock ""}} {
    if {![llength $flops]} { error "scan_stitch: no flops for $from -> $to" }
    set buffer [[ord::get_db] findMaster $buffer_name]
    set lockup ""
    if {$lockup_name ne ""} {
        set lockup [[ord::get_db] findMaster $lockup_name]
        if {$lockup eq "NULL"} { error "scan_stitch: no cell $lockup_name" }
    }
    lassign [scan_terminal $from] from_kind from_term from_net from_box
    lassign [scan_terminal $to]   to_kind   to_term   to_net   to_box
    set from_x [expr {([$from_box xMin] + [$from_box xMax]) / 2}]

    # Groups by clock tree
    foreach flop $flops {
        lassign [scan_clock_tree $flop] root falling
        lappend members([list $falling $root]) $flop
    }
    set ranked {}
    foreach key [array names members] { lappend ranked [list {*}[scan_rank $key $order] $key] }
    set ranked [lsort -index 1 $ranked]
    set keys [lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 2 }]
    if {[llength $keys] > 1 && $lockup eq ""} {
        error "scan_stitch: flops on [llength $keys] clock trees ([join $keys {, }]) and no lockup cell"
    }

    # Chain input
    if {$from_net eq "NULL"} {
        set from_net [scan_net "${from}_net"]
        $from_term connect $from_net
    }
    set previous $from_net
    if {$from_kind eq "port"} {
        set previous [scan_net "${from}_scan"]
        scan_buffer $buffer $from_net $previous "${from}_scan_buffer" $from_box
    }
    if {$from_clock ne ""} {
        if {$lockup eq ""} { error "scan_stitch: $from needs a lockup cell" }
        set clock [[ord::get_db_block] findNet $from_clock]
        if {$clock eq "NULL"} { error "scan_stitch: no clock net $from_clock" }
        set previous [scan_lockup_at $lockup [scan_name "${from}_lockup"] \
            [$from_box xMin] [$from_box yMin] $clock $previous]
    }

    # Each flop's SCD takes the link before it
    set count 0
    set last_key ""
    set last_flop ""
    foreach key $keys {
        lassign $key falling root
        set ordered [scan_order $members($key) $from_x]
        if {$last_key ne ""} {
            lassign $last_key last_falling last_root
            if {$root ne $last_root || $last_falling == $falling} {
                set clock [scan_lockup_clock $last_flop $last_falling]
                set previous [scan_lockup $lockup $last_flop $clock $previous]
            }
        }
        puts [format "scan_stitch: %4d flops on the %s edge of %s" [llength $members($key)] \
            [expr {$falling ? "falling" : "rising"}] $root]
        foreach flop $ordered {
            set scd [$flop findITerm SCD]
            if {[$scd getNet] ne "NULL"} { $scd disconnect }
            $scd connect $previous
            set q [$flop findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [scan_net "[$flop getName]_scan_q"]
                $q connect $previous
            }
            set last_flop $flop
            incr count
        }
        set from_x [lindex [$last_flop getLocation] 0]
        set last_key $key
    }

    # Chain output
    if {$to_kind eq "pin"} {
        if {$lockup ne "" && [[$to_term getInst] isBlock]} {
            set clock [scan_lockup_clock $last_flop [lindex $last_key 0]]
            set previous [scan_lockup $lockup $last_flop $clock $previous]
        }
        $to_term disconnect
        $to_term connect $previous
        return $count
    }
    if {$to_net eq "NULL"} {
        set to_net [scan_net "${to}_net"]
        $to_term connect $to_net
    }
    foreach iterm [$to_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        scan_prune $driver
    }
    scan_buffer $buffer $previous $to_net "${to}_scan_buffer" $to_box
    return $count
}
