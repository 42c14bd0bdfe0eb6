# Hand-off timing model of one corner

# Stop with a failure line
proc stop {text} {
    puts "FAIL handoff_model: $text"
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

# Select the corner's views
set corner [setting HANDOFF_CORNER]
set kit [setting FLOW_HOME]/platforms/ihp-sg13g2
switch -- $corner {
    slow { set stdcell $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib }
    fast { set stdcell $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib }
    default { stop "HANDOFF_CORNER must be slow or fast" }
}
set libraries [list [input_file $stdcell] [input_file [setting HANDOFF_PART_VIEWS]/fdlm_part_$corner.lib]]
set odb [input_file [setting HANDOFF_ODB]]
set spef [input_file [setting HANDOFF_SPEF]]
set sdc [input_file [setting HANDOFF_SDC]]
set model [setting HANDOFF_MODEL]
puts "handoff_model: $corner corner from $odb and $spef"

# Read the views and the database
foreach library $libraries {
    read_liberty $library
}
read_db $odb
set top [[ord::get_db_block] getName]

# Return whether a driver reaches any load
proc has_loads {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                $edges finish
                return 1
            }
        }
        $edges finish
    }
    return 0
}

# Read the extraction and count the loaded drivers it leaves out
# A driver without parasitics would be timed as an ideal net, so the model would be optimistic. Drivers without a
# load (spare cells, clock-tree dummy loads, unread inputs) carry no delay and are left out.
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listed 0
set sections 0
set missing 0
set partial 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partly]} {
        incr listed $count
        incr sections
        set partial [expr {$partly ne ""}]
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            set pin [get_ports -quiet $name]
        }
        if {$partial || $pin eq "" || [has_loads $pin]} {
            puts "handoff_model: loaded driver without parasitics $name"
            incr missing
        }
        incr listed -1
    } elseif {![regexp {^  \S+$} $line] && [string trim $line] ne ""} {
        stop "unexpected line in the annotation report: $line"
    }
}
if {$sections != 2 || $listed != 0} {
    stop "the annotation report does not list what it counts"
}
puts "handoff_model: $missing loaded drivers without parasitics"
if {$missing > [setting HANDOFF_UNANNOTATED_LIMIT]} {
    stop "$missing loaded drivers without parasitics"
}

# Read the functional constraints with the mode pins held
set ::env(HOLD_MODE_PINS) 1
set ::clock_tree_built 1
read_sdc $sdc

# Write the model with no source latency in its arcs
file mkdir [file dirname $model]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $model
puts "handoff_model: [file tail $model] written"
