# ============================================================================
# flat_link.tcl
# Links the chip flat with every lane copy annotated
# ============================================================================

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)

# Bond pads, pad corners and pad fillers have no Liberty view and link as
# empty boxes
suppress_msg 198

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(CHIP_NETLIST)
link_design $::env(CHECK_TOP)

set lanes [get_cells -quiet -filter "ref_name == $::env(CHECK_BLOCK)" *]
if {![llength $lanes]} { error "$::env(CHECK_TOP) holds no $::env(CHECK_BLOCK)" }

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC goes ahead of the parasitics, since a load set after read_spef is
# timed without them until the file is read again
foreach sdc $::env(CHECK_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Names in a SPEF follow its own hierarchy divider
proc read_parasitics {spef args} {
    set channel [open $spef]
    set divider /
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        if {[string match "\*D_NET*" $line]} break
    }
    close $channel
    sta::set_path_divider $divider
    read_spef {*}$args $spef
    sta::set_path_divider /
}

# A check of clocks alone reads no parasitics
if {$::env(CHIP_SPEF) ne ""} {
    read_parasitics $::env(CHIP_SPEF)
    foreach lane $lanes {
        read_parasitics $::env(LANE_SPEF) -path [get_full_name $lane]
    }

    # Every driver with a load must carry parasitics. Top-level ports drive
    # only their bond pads, which lie outside the extraction.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]

    set unannotated {}
    foreach line [split $listing \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [$pin net]
        if {$net eq "NULL"} continue
        if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
        lappend unannotated $name
    }
    if {[llength $unannotated]} {
        error "[llength $unannotated] loaded drivers have no parasitics, first [lrange $unannotated 0 4]"
    }
}

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------

# Insertion, skew and lag are figures of the tree at the corner, read
# without the constraints' on-chip-variation derates, which belong to the
# paths' slack
proc drop_derates {} {
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early 1.0 $kind
        set_timing_derate -late 1.0 $kind
    }
}

# A clock pin's arrival counts from the clock edge that reaches it, which is
# the falling one behind an odd number of inversions. The earlier of the two
# arrivals shows which edge that is.
proc clock_latency {pin clock} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise eq "" || $fall eq ""} { error "[get_full_name $pin] has no arrival of [get_name $clock]" }
    set scale [expr {[get_property $clock period] / [$clock period]}]
    set edge [lindex [$clock waveform] [expr {$rise < $fall ? 0 : 1}]]
    return [expr {$rise - $edge * $scale}]
}

puts "linked $::env(CHECK_TOP) with [llength $lanes] copies of $::env(CHECK_BLOCK), $mode at $corner[expr {$::env(CHIP_SPEF) eq "" ? ", no parasitics" : ""}]"
