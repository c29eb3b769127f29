# ============================================================================
# pads.tcl
# Finds the pad cell behind a chip port
# ============================================================================

proc pad_of_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { return $inst }
    }
    error "port $name reaches no pad"
}
