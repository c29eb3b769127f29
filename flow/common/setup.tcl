# ============================================================================
# setup.tcl
# Kit, level settings and helpers for every layout stage
# ============================================================================

# Each stage script starts with 'source flow/common/setup.tcl'. The Makefile
# passes FLOW_LEVEL (lane, chip), BUILD_DIR, THREADS, TECH_LEF, CELL_LEF,
# LIBS (slow corner first), RC_FILE, and optionally MACRO_LEFS and FLOW_HOOKS.

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set level     $::env(FLOW_LEVEL)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) [env_or MACRO_LEFS ""]] { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }

# ----------------------------------------------------------------------------
# Level settings and tool hooks
# ----------------------------------------------------------------------------

source flow/$level/settings.tcl

# A hook file may define hook_NAME procs for steps that only one tool offers;
# without one the stages run on plain OpenROAD commands
proc run_hook {name args} {
    if {[info commands hook_$name] ne ""} { hook_$name {*}$args }
}
if {[env_or FLOW_HOOKS ""] ne ""} { source $::env(FLOW_HOOKS) }

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------

# Constraints of the flow: the function-mode SDC with the test pins left free,
# so that shift paths are timed and repaired too
proc read_constraints {} {
    # A level that times several modes names the flow's own first
    set mode [expr {[info exists ::flow_mode] ? [list -mode $::flow_mode] : {}}]
    foreach sdc $::flow_sdc { read_sdc {*}$mode $sdc }
    foreach port $::flow_free_ports { unset_case_analysis [get_ports $port] }
    source $::env(RC_FILE)
    run_hook after_constraints
}

proc load_stage {name} {
    read_db $::build_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db  $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# Joins new cells to the supplies, and stops if any supply pin stays open
proc connect_supplies {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} { error "supply pins on no net: [lrange $open 0 20]" }
}

# Stops the run when a report that should be empty is not
proc require_empty {file what} {
    set text [string trim [read [set channel [open $file]]]]
    close $channel
    if {$text ne ""} { error "$what, see $file:\n[string range $text 0 2000]" }
}
