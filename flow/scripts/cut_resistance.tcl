# ============================================================================
# cut_resistance.tcl
# Via resistance per cut from the kit's technology LEF
# ============================================================================

# The platform's technology LEF gives no via layer but Cont a resistance, so
# extraction would take every via as a short: each cut layer of the database
# takes the kit's own value from the LEF file TECH_LEF. Returns the values
# as a dictionary of layer and ohms.
proc set_cut_resistance {tech_lef} {
    set channel [open $tech_lef]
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
    if {![dict size $cuts]} { error "set_cut_resistance: no cut layer resistance in $tech_lef" }
    dict for {name ohms} $cuts {
        set tech_layer [[ord::get_db_tech] findLayer $name]
        if {$tech_layer eq "NULL"} { error "set_cut_resistance: the database has no layer $name" }
        $tech_layer setResistance $ohms
    }
    return $cuts
}
