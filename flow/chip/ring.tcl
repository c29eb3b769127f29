# ============================================================================
# ring.tcl
# Chip core ring: its TopMetal2 sides set apart on the patched layout
# ============================================================================

# The power grid stage draws the ring's two loops ring_spacing apart on both
# ring layers: TopMetal1 carries the west and east sides, TopMetal2 the south
# and north sides. On TopMetal2 the two 10 um loops run side by side along
# the whole core, where the kit recommends ring_top_spacing beside a line
# wider than 5 um over a parallel run of more than 50 um (rule TM2.bR). This
# stage moves the outer loop's two TopMetal2 sides outward by the difference,
# moves their vias to TopMetal1 with them, and lengthens the outer loop's
# TopMetal1 shapes that end at the ring's outer edge (the ring's upright
# sides and the straps) by as much, so that every via keeps its enclosure.
# Nothing below TopMetal1 changes, so no cell, signal wire or Metal1 rail
# moves.
#
# The move is made on the patched layout rather than in the power grid
# stage: the same ring drawn there left placement and routing as they were,
# but the first extraction of the routed layout then read other couplings,
# and every repair from there on, and the whole layout, came out another
# (specification, section 15).

source flow/common/setup.tcl
load_stage patch

set ring_top_spacing 5.0

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set shift  [expr {round(($ring_top_spacing - $ring_spacing) * $dbu)}]
set top    [[ord::get_db_tech] findLayer TopMetal2]
set lower  [[ord::get_db_tech] findLayer TopMetal1]

proc ring_stop {message} {
    puts "ring: $message"
    exit 1
}

# The core ring's TopMetal2 sides of a net: {south north} boxes
proc ring_sides {net_name} {
    set sides {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] eq "RING"
                && [$box getTechLayer] eq $::top} {
                lappend sides $box
            }
        }
    }
    if {[llength $sides] != 2} {
        ring_stop "$net_name has [llength $sides] ring sides on TopMetal2, not 2"
    }
    return [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $sides]
}

lassign [ring_sides VDD] vdd_south vdd_north
lassign [ring_sides VSS] vss_south vss_north

# The outer loop is the one nearer the die edge on both sides
if {[$vdd_south yMin] < [$vss_south yMin] && [$vdd_north yMax] > [$vss_north yMax]} {
    set outer VDD; set inner_south $vss_south; set inner_north $vss_north
    set south $vdd_south; set north $vdd_north
} elseif {[$vss_south yMin] < [$vdd_south yMin] && [$vss_north yMax] > [$vdd_north yMax]} {
    set outer VSS; set inner_south $vdd_south; set inner_north $vdd_north
    set south $vss_south; set north $vss_north
} else {
    ring_stop "no loop lies outside the other on both TopMetal2 sides"
}

# The sides must stand as the power grid stage drew them
set space_south [expr {[$inner_south yMin] - [$south yMax]}]
set space_north [expr {[$north yMin] - [$inner_north yMax]}]
set drawn [expr {round($ring_spacing * $dbu)}]
if {$space_south != $drawn || $space_north != $drawn} {
    ring_stop "the TopMetal2 sides stand [expr {$space_south / double($dbu)}] and\
        [expr {$space_north / double($dbu)}] um apart, not $ring_spacing um"
}

# Bands of the outer loop's sides before the move, and where each moves
set bands [list [list [$south yMin] [$south yMax] [expr {-$shift}]] \
                [list [$north yMin] [$north yMax] $shift]]
proc band_shift {y} {
    foreach band $::bands {
        lassign $band low high move
        if {$y >= $low && $y <= $high} { return $move }
    }
    return 0
}
# The move of a box that covers a side's band exactly, else 0
proc side_move {y0 y1} {
    foreach band $::bands {
        lassign $band low high move
        if {$y0 == $low && $y1 == $high} { return $move }
    }
    return 0
}
# A TopMetal1 box's ends, lengthened where they meet the ring's outer edge
proc lengthen {y0 y1} {
    if {$y0 == $::south_low}  { set y0 [expr {$y0 - $::shift}] }
    if {$y1 == $::north_high} { set y1 [expr {$y1 + $::shift}] }
    return [list $y0 $y1]
}

# Every edit is read before any is made, since a new box joins the lists
# and may take the place of one destroyed
set south_low  [$south yMin]
set north_high [$north yMax]
set sides      [list $south $north]
set edits      {}
foreach swire [[$block findNet $outer] getSWires] {
    foreach box [$swire getWires] {
        set type [$box getWireShapeType]
        if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL" || [$via getBottomLayer] ne $lower || [$via getTopLayer] ne $top} {
                continue
            }
            lassign [$box getViaXY] x y
            set move [band_shift $y]
            if {$move != 0} {
                lappend edits [list via $swire $box $via $x [expr {$y + $move}] $type]
            }
        } elseif {$box in $sides} {
            set move [expr {$box eq $south ? -$shift : $shift}]
            lappend edits [list side $swire $box $top [$box xMin] [expr {[$box yMin] + $move}] \
                [$box xMax] [expr {[$box yMax] + $move}] $type]
        } elseif {[$box getTechLayer] eq $lower} {
            lassign [lengthen [$box yMin] [$box yMax]] y0 y1
            if {$y0 != [$box yMin] || $y1 != [$box yMax]} {
                lappend edits [list strap $swire $box $lower [$box xMin] $y0 [$box xMax] $y1 $type]
            }
        }
    }
}

set count(via)   0
set count(side)  0
set count(strap) 0
foreach edit $edits {
    lassign $edit kind swire box
    odb::dbSBox_destroy $box
    if {$kind eq "via"} {
        lassign $edit - - - via x y type
        odb::dbSBox_create $swire $via $x $y $type
    } else {
        lassign $edit - - - layer x0 y0 x1 y1 type
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
    }
    incr count($kind)
}
# The power grid stage made the grid's shapes the outer net's pin shapes
# too: they follow the wires
set pin_edits {}
foreach bterm [[$block findNet $outer] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set y0 [$box yMin]
            set y1 [$box yMax]
            if {$layer eq $top} {
                set move [side_move $y0 $y1]
                set y0 [expr {$y0 + $move}]
                set y1 [expr {$y1 + $move}]
            } elseif {$layer eq $lower} {
                lassign [lengthen $y0 $y1] y0 y1
            }
            if {$y0 != [$box yMin] || $y1 != [$box yMax]} {
                lappend pin_edits [list $bpin $box $layer [$box xMin] $y0 [$box xMax] $y1]
            }
        }
    }
}
set count(pin) 0
foreach edit $pin_edits {
    lassign $edit bpin box layer x0 y0 x1 y1
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    incr count(pin)
}

if {$count(side) != 2} {
    ring_stop "$count(side) of the outer loop's 2 TopMetal2 sides moved"
}
if {$count(via) == 0 || $count(strap) == 0 || $count(pin) == 0} {
    ring_stop "$count(via) vias moved, $count(strap) TopMetal1 shapes and $count(pin) pin shapes changed"
}

# The result: both TopMetal2 sides ring_top_spacing from the inner loop
lassign [ring_sides $outer] south north
set space_south [expr {([$inner_south yMin] - [$south yMax]) / double($dbu)}]
set space_north [expr {([$north yMin] - [$inner_north yMax]) / double($dbu)}]
if {$space_south < $ring_top_spacing || $space_north < $ring_top_spacing} {
    ring_stop "the TopMetal2 sides stand $space_south and $space_north um apart after the move"
}
puts [format "ring: %s loop's TopMetal2 sides %.1f um out, %s vias to TopMetal1 with them,\
    %d TopMetal1 shapes lengthened, %d pin shapes with them; sides now %.1f and %.1f um apart" \
    $outer [expr {$shift / double($dbu)}] $count(via) $count(strap) $count(pin) $space_south $space_north]

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage ring
