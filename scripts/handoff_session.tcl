# The top's hierarchical timing session of one corner, as sign-off's: the final database with the partitions'
# views and the top's sign-off extraction
# Sourced by scripts/handoff_budgets.tcl and scripts/handoff_budget_check.tcl in openroad.

# Stop with a failure line
proc stop {text} {
    puts "FAIL $::check_name: $text"
    exit 1
}

# Return a setting of the environment, or stop
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

# Return a path that must name a file
proc input_file {path} {
    if {![file isfile $path]} {
        stop "missing file $path"
    }
    return $path
}

set corner [setting HANDOFF_CORNER]
set kit [setting FLOW_HOME]/platforms/ihp-sg13g2
switch -- $corner {
    slow { set stdcell $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib }
    fast { set stdcell $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib }
    default { stop "HANDOFF_CORNER must be slow or fast" }
}
# HANDOFF_LIBS names the views of the database's blocks at this corner: the partitions' for the top
foreach library [concat [list $stdcell] [setting HANDOFF_LIBS]] {
    read_liberty [input_file $library]
}
read_db [input_file [setting HANDOFF_ODB]]
read_spef [input_file [setting HANDOFF_SPEF]]
set top [[ord::get_db_block] getName]
