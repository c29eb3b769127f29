# ============================================================================
# routed.tcl
# Procedures of the chip's stages on the routed layout: eco, trim and skew
# ============================================================================

# Sourced after flow/chip/checks.tcl by each stage that changes the routed
# database. The stage sets ::block and ::reports first. A change is made
# in four steps: snapshot_masters before the edits, place_changed after
# them, reroute_changed and route_changed, and close_route once the stage's
# last edit is routed. extract_routed reads the parasitics between edits.

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The port nets run from bond pad to pad as special wires, which the
# extractor takes for open and prices at up to 1.9 pF (core_clk). They are
# left to their pin loads, as sign-off's own extraction nearly finds them.
proc routed_port_nets {} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] ni {POWER GROUND}} { lappend names [$net getName] }
    }
    lsort -unique $names
}

# Extracts the routed layout with the kit's rules into NAME.spef, without
# the port nets, and reads it
proc extract_routed {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
    write_spef $::build_dir/${name}_extracted.spef
    exec python3 flow/scripts/drop_spef_nets.py $::build_dir/${name}_extracted.spef \
        $::build_dir/$name.spef {*}[routed_port_nets]
    read_spef $::build_dir/$name.spef
}

# ----------------------------------------------------------------------------
# Placement of the changes
# ----------------------------------------------------------------------------

# Each cell's master when the snapshot was taken: a cell that is new since,
# or has another master, counts as changed
proc snapshot_masters {} {
    array unset ::master_before
    foreach inst [$::block getInsts] { set ::master_before([$inst getName]) [[$inst getMaster] getName] }
}

proc changed {inst} {
    set name [$inst getName]
    expr {![info exists ::master_before($name)] || $::master_before($name) ne [[$inst getMaster] getName]}
}

# Only new and resized cells move: the others are locked around the
# detailed placement, and the blocks and pads stay firm. With FILL the
# fill cells go back in and every cell joins the supplies.
proc place_changed {{fill 1}} {
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad]} {
            $inst setPlacementStatus FIRM
        } elseif {![changed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    if {$fill} {
        filler_placement $::fill_cells
        connect_supplies
    }
}

# ----------------------------------------------------------------------------
# Routing of the changes
# ----------------------------------------------------------------------------

# Every signal net that reaches a changed cell, and each net named in
# EXTRA, loses its wires, and global routing takes it again; returns the
# count of nets whose wires came out
proc reroute_changed {{extra {}}} {
    global_route -start_incremental
    set rerouted 0
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set take [expr {[$net getName] in $extra}]
        if {!$take} {
            foreach iterm [$net getITerms] {
                if {[changed [$iterm getInst]]} {
                    set take 1
                    break
                }
            }
        }
        if {$take} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    global_route -end_incremental
    return $rerouted
}

# Detailed route on the router's own fixed thread count, so that a run
# repeats exactly, then the mending step; the markers that stay are written
# to STAGE_drc_left.rpt. ARGS go to the detailed route. The routed layout
# is the new snapshot.
proc route_changed {stage args} {
    set_thread_count $::route_threads
    detailed_route -output_drc $::reports/${stage}_drc.rpt -verbose 1 {*}$args
    set_thread_count $::env(THREADS)
    run_hook after_detailed_route $::reports/${stage}_drc_left.rpt
    snapshot_masters
}

# ----------------------------------------------------------------------------
# Closing the route
# ----------------------------------------------------------------------------

# The router's markers in REPORT: each as its signal nets, its layer and
# the centre of its box in um
proc route_markers {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set markers {}
    foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        set nets {}
        foreach {-> name} [regexp -all -inline {net:(\S+)} $entry] {
            set net [$::block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { lappend nets $name }
        }
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                $entry -> x0 y0 x1 y1 layer]} {
            error "[file tail $report]: a marker without a box: [string range $entry 0 200]"
        }
        lappend markers [list [lsort -unique $nets] $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    return $markers
}

# Signal nets whose route guides cover any of the points {x y} in um, on
# any layer. Clock nets stay, since their wires are the tree's delays.
proc nets_at {points} {
    set dbu [$::block getDbUnitsPerMicron]
    set names {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set hit 0
            foreach point $points {
                lassign $point x y
                set x [expr {round($x * $dbu)}]
                set y [expr {round($y * $dbu)}]
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                lappend names [$net getName]
                break
            }
        }
    }
    return $names
}

# Nets over the antenna rule in a report of check_antennas
proc antenna_nets {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set names {}
    foreach {-> name} [regexp -all -line -inline {^Net: (\S+)} $text] { lappend names $name }
    lsort -unique $names
}

# Closes the route of STAGE after its last edit. A marker that stays, such
# as the shorts of chip run 41 at the lanes' corners where two channels
# meet, has no room among the wires of its gcell: every signal net whose
# guides cross that place loses its wires with the marker's own, so that
# the router lays them out again together. A net over the antenna rule loses
# its wires too, and is repaired on its global route ahead of the detailed
# one, where the repair holds. Up to five rounds; the router's and the
# antenna checks then stand on the finished wires, and their counts are
# returned.
proc close_route {stage} {
    set left $::reports/${stage}_drc_left.rpt
    set antennas $::reports/${stage}_antennas.rpt
    for {set round 1} {$round <= 5} {incr round} {
        set markers [route_markers $left]
        set violations [check_antennas -report_file $antennas]
        if {![llength $markers] && !$violations} break
        set names [antenna_nets $antennas]
        set points {}
        foreach marker $markers {
            lassign $marker nets layer x y
            lappend names {*}$nets
            lappend points [list $x $y]
        }
        if {[llength $points]} { lappend names {*}[nets_at $points] }
        set rerouted [reroute_changed [lsort -unique $names]]
        if {$violations} { repair_antennas $::antenna_cell -ratio_margin $::antenna_margin }
        route_changed $stage
        puts [format "%s: closing round %d, %d markers and %d antenna violations, %d nets routed again" \
            $stage $round [llength $markers] $violations $rerouted]
    }
    set markers [llength [route_markers $left]]
    set violations [check_antennas -report_file $antennas]
    puts "$stage: $markers router markers and $violations antenna violations left for the decks"
    return [list $markers $violations]
}

# ----------------------------------------------------------------------------
# Closing checks
# ----------------------------------------------------------------------------

# Placement, the cells' views and unconstrained ends, and the stage's
# record; the markers were counted by close_route
proc closing_checks {stage} {
    check_placement -verbose
    chip_timed $::reports/${stage}_open_ends.rpt
    run_hook stage_checks placement routed
}
