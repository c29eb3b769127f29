# ============================================================================
# export.tcl
# Netlist, abstract and parasitics of a level's final layout
# ============================================================================

source flow/common/setup.tcl
read_db $handoff_db
run_hook before_views

set stage $::env(FLOW_STAGE)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Cells with supply pins alone (fill, pad fillers, corners, supply pads) stay
# out, as they do in the netlist that sign-off writes and judges
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} continue
    set signals [lsearch -all -inline -not -regexp [lmap pin [$master getMTerms] { $pin getSigType }] {POWER|GROUND}]
    if {![llength $signals]} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $build_dir/$top.v
puts "$stage: netlist without [llength $physical] physical-only cell types"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Via resistance per cut
set channel [open $kit_tech_lef]
set layer ""
set cuts {}
foreach line [split [read $channel] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} { set layer $name; set cut 0 }
    if {$layer eq ""} continue
    if {[regexp {^\s+TYPE\s+CUT\s*;} $line]} { set cut 1 }
    if {$cut && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} { dict set cuts $layer $ohms }
    if {[regexp "^END\\s+$layer\\s*\$" $line]} { set layer "" }
}
close $channel
if {![dict size $cuts]} { error "$stage: no cut layer resistance in $kit_tech_lef" }
dict for {name ohms} $cuts {
    set tech_layer [[ord::get_db_tech] findLayer $name]
    if {$tech_layer eq "NULL"} { error "$stage: the database has no layer $name" }
    $tech_layer setResistance $ohms
}
puts "$stage: cut resistance per via [join [lmap {name ohms} $cuts { string cat $name " " $ohms }] {, }] ohm"

# Nominal extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir $build_dir/work
set nominal $build_dir/work/${top}_nominal.spef
write_spef $nominal

# Every corner's file is the nominal one with its capacitance unit scaled
foreach corner $handoff_corners {
    set scale [dict get $capacitance_scale $corner]
    set source [open $nominal]
    set target [open $build_dir/${top}_$corner.spef w]
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit name]} {
            puts $target [format "*C_UNIT %.6g %s" [expr {$unit * $scale}] $name]
            break
        }
        puts $target $line
    }
    if {[eof $source]} { error "$stage: $nominal has no *C_UNIT line" }
    fcopy $source $target
    close $source
    close $target
    puts "$stage: $corner parasitics, capacitance times $scale"
}
file delete $nominal
