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
source flow/scripts/cut_resistance.tcl
set cuts [set_cut_resistance $kit_tech_lef]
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
