# ============================================================================
# floorplan.tcl
# Chip outline, pad ring, macros, regions and scan flops
# ============================================================================

source flow/common/setup.tcl

read_verilog $::env(NETLIST)
link_design $top
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro plan
# ----------------------------------------------------------------------------

# The plan derives the outline's contents from the macros' sizes; its rules
# stand in the script
set plan $build_dir/macro_plan.tcl
set plan_lefs {}
foreach lef [env_or MACRO_LEFS ""] { lappend plan_lefs --lef $lef }
puts [exec python3 scripts/floorplan_chip.py plan --netlist $::env(NETLIST) --top $top \
    {*}$plan_lefs --die $die_size --core-width $core_width --core-height $core_height \
    --tcl $plan]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

proc plan_value {name} {
    set channel [open $::plan]
    set text [read $channel]
    close $channel
    if {![regexp -line "^set $name \{?(\[^\}\]*)\}?\$" $text -> value]} {
        error "floorplan: $::plan sets no $name"
    }
    return $value
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_size $die_size] \
    -core_area [plan_value chip_core]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Signal layers follow the cells' grid: sites across, a ninth of a row upward
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
run_hook after_tracks

set_routing_layers -signal [join $signal_layers -]

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

source flow/chip/pads.tcl

# Supply pads by kind and side, in name order
proc supply_pads {kind side} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp "^u_pad_${kind}_[string index $side 0]" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc side_pads {side} {
    set names {}
    foreach kind {vdd vss iovdd iovss} { set supplies($kind) [supply_pads $kind $side] }
    foreach word $::pads($side) {
        if {[info exists supplies($word)]} {
            if {![llength $supplies($word)]} { error "floorplan: too few $word pads on the $side side" }
            set supplies($word) [lassign $supplies($word) name]
            lappend names $name
        } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend names [[pad_of_port "$bus\[$bit\]"] getName]
            }
        } else {
            lappend names [[pad_of_port $word] getName]
        }
    }
    foreach kind {vdd vss iovdd iovss} {
        if {[llength $supplies($kind)]} { error "floorplan: $kind pads left over on the $side side" }
    }
    return $names
}

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset $io_offset

# Pads stand at an even pitch along each side, centred in their slots
set side_start [expr {$io_offset + $io_length}]
set side_length [expr {$die_size - 2 * $side_start}]
set placed {}
foreach {side row} {west IO_WEST north IO_NORTH south IO_SOUTH east IO_EAST} {
    set names [side_pads $side]
    set pitch [expr {$side_length / [llength $names]}]
    if {$pitch < $io_width + 1} { error "floorplan: the $side side's pads would abut" }
    set index 0
    foreach name $names {
        set width [expr {double([[[$block findInst $name] getMaster] getWidth]) / $dbu}]
        set centre [expr {$side_start + ($index + 0.5) * $pitch}]
        place_pad -row $row -location [expr {round($centre - $width / 2)}] $name
        lappend placed $name
        incr index
    }
    puts [format "floorplan: %-5s side %2d pads at a pitch of %.1f um" $side [llength $names] $pitch]
}

# Every pad of the netlist has a slot
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master] && [$inst getName] ni $placed} {
        error "floorplan: pad [$inst getName] ($master) has no slot in the pad lists"
    }
}

# The ring's supply rails are named before abutment joins them, so they land
# on the chip's nets rather than on nets of their own
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Supply ports, which the bond pads of the supply pads are pins of
foreach {name type} {VDD POWER VSS GROUND IOVDD POWER IOVSS GROUND} {
    set bterm [odb::dbBTerm_create [$block findNet $name] $name]
    $bterm setSigType $type
    $bterm setIoType INOUT
}

place_corners $io_corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond $bond_pad -offset $bond_offset $placed
place_io_terminals */pad
remove_io_rows

# Each port becomes one pin over its bond pad on the top signal layer: the
# terminals stand on TopMetal2, above the signal layers, and on the pad's
# pin as well as on the bond pad, which the router's checker refuses
set port_layer_id [[ord::get_db_tech] findLayer $port_layer]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set bond ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $bond_pad} { set bond $iterm }
    }
    if {$bond eq ""} { error "floorplan: port [$bterm getName] has no bond pad" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set box [[$bond getInst] getBBox]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $port_layer_id [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The swap makes new instances, so it comes before the regions take theirs
# The enables hang on the pad's core side; the port's own net is the bond
# pad's, with the board load on it
source flow/scripts/scan_swap.tcl
set enable_pin [[pad_of_port $scan_enable] getName]/p2c
puts "floorplan: [scan_swap $scan_flop $enable_pin] registers now $scan_flop"

# ----------------------------------------------------------------------------
# Macros and regions
# ----------------------------------------------------------------------------

proc region_box {name type box} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType $type
    lassign [lmap value $box {expr {round($value * $::dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    return [odb::dbGroup_create $region $name]
}

# An INCLUSIVE region keeps its group inside and lets other cells in
proc chip_region {name type box pattern} {
    set group [region_box $name $type $box]
    set count 0
    foreach inst [$::block getInsts] {
        if {[regexp "^$pattern\$" [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {!$count} { error "floorplan: no cell matches $pattern for region $name" }
    puts "floorplan: region $name holds $count cells"
}

# The sample-clock registers are fenced in a column of the west end, centred
# on the band, and sized for their own area at the fence density
proc chip_sample_fence {x0 x1 middle} {
    set registers [all_registers -clock $::sample_clock -cells]
    if {![llength $registers]} { error "floorplan: no register on $::sample_clock" }
    set area 0.0
    set insts {}
    foreach register $registers {
        set inst [$::block findInst [get_full_name $register]]
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
        lappend insts $inst
    }
    set height [expr {$area / $::fence_density / ($x1 - $x0)}]
    set height [expr {ceil($height / $::row_height) * $::row_height}]
    set box [list $x0 [expr {$middle - $height / 2}] $x1 [expr {$middle + $height / 2}]]
    set group [region_box sample EXCLUSIVE $box]
    foreach inst $insts { $group addInst $inst }
    puts [format "floorplan: sample fence holds %d registers, %.0f um2, %.1f um tall" \
        [llength $insts] $area $height]
}

source $plan

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Rows keep clear of the macros' grid halos, so that every rail meets a strap
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

save_stage floorplan
