# ============================================================================
# scan_swap.tcl
# Replaces every edge-triggered register by the scan flop
# ============================================================================

# scan_swap MASTER ENABLE_PORT: each register that is not MASTER already is
# rebuilt as MASTER under its own name, with its pins carried over by name and
# SCE on ENABLE_PORT's net. SCD stays open until the chains are stitched.
# Returns the number of registers swapped.

proc scan_swap {master_name enable_port} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "scan_swap: no cell $master_name" }

    set enable [[$block findBTerm $enable_port] getNet]
    if {$enable eq "NULL"} { error "scan_swap: port $enable_port has no net" }

    set swapped 0
    foreach register [all_registers -edge_triggered -cells] {
        set old [$block findInst [get_full_name $register]]
        if {[[$old getMaster] getName] eq $master_name} continue

        set name [$old getName]
        set new  [odb::dbInst_create $block $master "${name}__scan"]
        foreach iterm [$old getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set target [$new findITerm $pin]
            if {$target eq "NULL"} { error "scan_swap: $master_name has no pin $pin for $name" }
            $target connect $net
        }
        [$new findITerm SCE] connect $enable

        odb::dbInst_destroy $old
        $new rename $name
        incr swapped
    }
    return $swapped
}
