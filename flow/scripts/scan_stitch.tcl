# ============================================================================
# scan_stitch.tcl
# Stitches placed scan flops into one chain by location
# ============================================================================

# scan_stitch FROM TO FLOPS BUFFER: FROM is an input port or an INSTANCE/PIN
# output, TO an output port or an INSTANCE/PIN input, FLOPS odb instances of a
# scan flop (SCD, Q). The chain runs up one half of the flops' box and down
# the other, row band by row band, starting on the side nearer FROM. A port
# is joined through a new BUFFER cell at its pin, and whatever drove an output
# port before is taken off it. Returns the number of flops in the chain.

proc scan_terminal {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} { return [list port $bterm [$bterm getNet] [$bterm getBBox]] }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} { error "scan_stitch: no port or pin $name" }
    return [list pin $iterm [$iterm getNet] [$iterm getBBox]]
}

proc scan_net {name} {
    odb::dbNet_create [ord::get_db_block] [string map {[ _ ] _ / _} $name]
}

# A buffer from net INPUT to net OUTPUT, at the centre of BOX
proc scan_buffer {master input output name box} {
    set buffer [odb::dbInst_create [ord::get_db_block] $master [string map {[ _ ] _ / _} $name]]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
}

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

proc scan_stitch {from to flops buffer_name} {
    if {![llength $flops]} { error "scan_stitch: no flops for $from -> $to" }
    set buffer [[ord::get_db] findMaster $buffer_name]
    lassign [scan_terminal $from] from_kind from_term from_net from_box
    lassign [scan_terminal $to]   to_kind   to_term   to_net   to_box

    # Order: the half nearer FROM going up, the other half coming down, each
    # band of two rows in the opposite direction to the one before
    set xs {}
    foreach flop $flops { lappend xs [lindex [$flop getLocation] 0] }
    set xs [lsort -integer $xs]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set band [expr {2 * [[[lindex $flops 0] getMaster] getHeight]}]
    set first_left [expr {([$from_box xMin] + [$from_box xMax]) / 2 <= $middle}]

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

    # Each flop's SCD takes the link before it
    foreach entry $ordered {
        set flop [lindex $entry 3]
        set scd [$flop findITerm SCD]
        if {[$scd getNet] ne "NULL"} { $scd disconnect }
        $scd connect $previous
        set q [$flop findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [scan_net "[$flop getName]_scan_q"]
            $q connect $previous
        }
    }

    # Chain output
    if {$to_kind eq "pin"} {
        $to_term disconnect
        $to_term connect $previous
        return [llength $ordered]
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
    return [llength $ordered]
}
