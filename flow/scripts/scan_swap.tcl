# ============================================================================
# scan_swap.tcl
# Replaces every edge-triggered register by the scan flop
# ============================================================================

# scan_swap MASTER ENABLE: each standard-cell register that is not MASTER
# already is rebuilt as MASTER under its own name, with its pins carried over
# by name and SCE on ENABLE's net. ENABLE is a port, or an INSTANCE/PIN such
# as the core side of an input pad. Macros and hardened blocks keep their
# own scan. SCD stays open until the chains are stitched. Returns the number
# of registers swapped.

proc scan_enable_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
    } else {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} { error "scan_swap: no port or pin $name" }
        set net [$iterm getNet]
    }
    if {$net eq "NULL"} { error "scan_swap: $name has no net" }
    return $net
}

proc scan_swap {master_name enable_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "scan_swap: no cell $master_name" }
    set enable [scan_enable_net $block $enable_name]

    set swapped 0
    foreach register [all_registers -edge_triggered -cells] {
        set old [$block findInst [get_full_name $register]]
        set old_master [$old getMaster]
        if {[$old_master getName] eq $master_name} continue
        if {![string match CORE* [$old_master getType]]} continue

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
