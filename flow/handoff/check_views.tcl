# ============================================================================
# check_views.tcl
# Abstract and timing models read back as a macro
# ============================================================================

source flow/common/setup.tcl
set stage $::env(FLOW_STAGE)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

read_lef $build_dir/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { error "$stage: $top.lef holds no macro $top" }

# The abstract must have the die of the final layout
set channel [open $::env(HANDOFF_DEF)]
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} break
}
close $channel
set die [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set size [list [expr {[$master getWidth] / double($scale)}] [expr {[$master getHeight] / double($scale)}]]
if {$size ne $die} { error "$stage: the abstract is $size um, the die $die um" }

set lef_pins {}
set directions {}
set bits {}
foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    set name [$pin getName]
    lappend lef_pins $name
    if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} { dict lappend bits $name $bit }
    dict set directions $name [string tolower [$pin getIoType]]
}
set lef_pins [lsort $lef_pins]
puts "$stage: abstract of [join $size { x }] um with [llength $lef_pins] signal pins"

# The chip is built with the lane flow's own abstract, which this one must equal
if {[env_or HANDOFF_FLOW_LEF ""] ne ""} {
    foreach file [list $build_dir/$top.lef $::env(HANDOFF_FLOW_LEF)] {
        set channel [open $file]
        lappend texts [lsearch -all -inline -not -glob [split [read $channel] \n] #*]
        close $channel
    }
    if {[lindex $texts 0] ne [lindex $texts 1]} { error "$stage: $top.lef differs from $::env(HANDOFF_FLOW_LEF)" }
    puts "$stage: abstract equal to $::env(HANDOFF_FLOW_LEF)"
}

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners { read_liberty -corner $corner $build_dir/${top}_$corner.lib }

# One instance of the model, each pin on a port of its own
file mkdir $build_dir/work
set wrapper $build_dir/work/${top}_check.v
set channel [open $wrapper w]
puts $channel "module ${top}_check ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
        set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    puts $channel "  $direction $range$name;"
}
puts $channel "  $top u_model ([join [lmap name [dict keys $directions] { string cat . $name ( $name ) }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${top}_check

set lib_pins [lsort [lmap pin [get_pins u_model/*] { get_property $pin lib_pin_name }]]
if {$lib_pins ne $lef_pins} {
    error "$stage: pins of the model and the abstract differ: [lrange [lmap pin [concat $lib_pins $lef_pins] {
        if {$pin in $lib_pins && $pin in $lef_pins} continue
        set pin
    }] 0 10]"
}

# Every clock-to-output arc is slower at slow than at typical, and at typical
# than at fast; a model written with several corners loaded fails this
set arcs {}
set first ""
foreach edge [get_timing_edges -of_objects [get_cells u_model]] {
    set name [get_property $edge full_name]
    if {![string match "*Reg Clk to Q" $name]} continue
    set from [get_full_name [get_property $edge from_pin]]
    set to [get_full_name [get_property $edge to_pin]]
    if {[dict exists $arcs "$from $to"]} continue
    dict set arcs "$from $to" 1
    with_output_to_variable text { report_edges -from $from -to $to -digits 4 }
    foreach {-> delays} [regexp -all -inline {[\^v] -> [\^v] (\S+)} $text] {
        lassign [split $delays :] slow_min slow_max typ_min typ_max fast_min fast_max
        if {$fast_max eq "" || !($slow_max > $typ_max && $typ_max > $fast_max)} {
            error "$stage: $from to $to reads $delays (min:max at slow, typ, fast)"
        }
        if {$first eq ""} { set first "$from to $to, $slow_max $typ_max $fast_max ns" }
    }
}
if {![dict size $arcs]} { error "$stage: the models have no clock-to-output arc" }
puts "$stage: [llength $lib_pins] pins as in the abstract; [dict size $arcs] clock-to-output arcs slow > typ > fast, first $first"
