# Boundary paths, top with partition views against flat

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

# Print a failed input and stop
# A comparison that cannot run must never read as a pass, so every fault ends the session with exit code 1.
proc stop {text} {
    puts "FAIL boundary_timing: $text"
    exit 1
}

# Return a variable of the environment, or stop
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    stop "$name is not set"
}

# Return a path that must name a readable file
proc input_file {path} {
    if {![file isfile $path] || ![file readable $path]} {
        stop "missing file $path"
    }
    return $path
}

# Run a command, stopping on an error or on any message it prints
proc quiet {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} result]
    set text [string trim [sta::redirect_string_end]]
    if {$failed} {
        stop "$command: $text $result"
    }
    return $text
}

# Check every input before reading any
set kit [setting FLOW_HOME]/platforms/ihp-sg13g2
set stdcell [input_file $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set memory_views [setting BOUNDARY_MEMORY_VIEWS]
set memories {}
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    lappend memories [input_file $memory_views/${memory}_slow_1p08V_125C.lib]
}
set top_netlist [input_file [setting BOUNDARY_TOP_NETLIST]]
set top_odb [input_file [setting BOUNDARY_TOP_ODB]]
set part_netlist [input_file [setting BOUNDARY_PART_NETLIST]]
set top_spef [input_file [setting BOUNDARY_TOP_SPEF]]
set part_spef [input_file [setting BOUNDARY_PART_SPEF]]
set view [input_file [setting BOUNDARY_VIEW]]
set sdc [input_file [setting BOUNDARY_SDC $root/constraints/fdlm_func.sdc]]
set report_file [setting BOUNDARY_REPORT]
set count [setting BOUNDARY_COUNT 10]
set side [setting BOUNDARY_SIDE both]
set late_derate 1.05
set early_derate 0.95

# Say whether the view's setup and hold arcs carry the partition's derates, as flow/fdlm_part/abstract.tcl writes
# them, or leave them out, as write_timing_model alone does (release 1.1)
set view_derated [setting BOUNDARY_VIEW_DERATED 1]
if {$view_derated ni {0 1}} {
    stop "BOUNDARY_VIEW_DERATED must be 0 or 1"
}

# Return the points of a path report as {pin hier_pins arrival} lists, in ns, by section
# The JSON report is read line by line: every point has its pin, optional hierarchical pins and arrival.
proc path_points {path_end} {
    sta::set_report_path_format json
    sta::redirect_string_begin
    set failed [catch {sta::report_path_ends [list $path_end]} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        stop "no report of [get_full_name [$path_end pin]]: $result"
    }
    set points [dict create source_clock_path {} source_path {} target_clock_path {}]
    set section ""
    set pin ""
    set hier {}
    set collecting 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*"(source_clock_path|source_path|target_clock_path)": \[} $line -> name]} {
            set section $name
        } elseif {[regexp {^\s*"pin": "(.*)",?$} $line -> name]} {
            set pin [string map {\\\\ \\} $name]
            set hier {}
        } elseif {[regexp {^\s*"hier_pins": \[} $line]} {
            set collecting 1
        } elseif {$collecting && [regexp {^\s*"(.*)",?$} $line -> name]} {
            lappend hier [string map {\\\\ \\} $name]
        } elseif {$collecting && [regexp {^\s*\]} $line]} {
            set collecting 0
        } elseif {[regexp {^\s*"arrival": ([-0-9.eE+]+)} $line -> arrival]} {
            if {$section eq ""} {
                stop "arrival outside a path section in the report of [get_full_name [$path_end pin]]"
            }
            dict lappend points $section [list $pin $hier [expr {$arrival * 1e9}]]
        } elseif {[regexp {^\s*"(data_arrival_time|required_time|slack|margin|crpr)": ([-0-9.eE+]+)} $line -> key value]} {
            dict set points $key [expr {$value * 1e9}]
        }
    }
    # Take the figures of the table from the path itself, since the JSON report keeps four digits
    set path [$path_end path]
    dict set points slack [sta::time_sta_ui [$path_end slack]]
    dict set points required_time [sta::time_sta_ui [$path_end data_required_time]]
    dict set points start_arrival [sta::time_sta_ui [[$path start_path] arrival]]
    foreach key {source_path data_arrival_time required_time slack} {
        if {![dict exists $points $key] || [dict get $points $key] eq ""} {
            stop "no $key in the report of [get_full_name [$path_end pin]]"
        }
    }
    return $points
}

# Return the partition of a leaf pin, or nothing at the top
proc partition_of {pin} {
    if {[regexp {^(u_part\d+)/} $pin -> instance]} {
        return $instance
    }
    return ""
}

# Return the slack change that the partition's own derates make on a flat path captured inside a partition
# The views' setup and hold arcs leave the partition's derates out, while the top derates their delay arcs. So only
# the data and capture clock delays inside the capturing partition count, the net that enters it aside.
proc missing_derate {points end_partition late early} {
    if {$end_partition eq ""} {
        return 0.0
    }
    set change 0.0
    foreach section {source_path target_clock_path} factor [list $late $early] {
        set previous ""
        foreach point [dict get $points $section] {
            lassign $point pin hier arrival
            if {$previous ne "" && [partition_of $pin] eq $end_partition && [partition_of [lindex $previous 0]] eq $end_partition} {
                set delay [expr {$arrival - [lindex $previous 2]}]
                if {$section eq "source_path"} {
                    set change [expr {$change - ($delay - $delay / $factor)}]
                } else {
                    set change [expr {$change + ($delay - $delay / $factor)}]
                }
            }
            set previous $point
        }
    }
    return $change
}

# Return the pin or port of an exact name
proc named {name} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL"} {
        return $pin
    }
    set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $port] != 1} {
        stop "no pin or port $name"
    }
    return $port
}

# Return whether a name is a port of the top
proc is_port {name} {
    return [expr {[string first / $name] < 0}]
}

# Read one side of the comparison
# The top is read from its database in openroad, as sign-off reads it: the SDC's reference register for the port
# budgets leaves out the macros that only the database names, and sta alone picks another one.
proc read_side {which} {
    if {$which eq "view"} {
        quiet [list read_liberty $::stdcell]
        quiet [list read_liberty $::view]
        read_db $::top_odb
    } else {
        foreach library [concat [list $::stdcell] $::memories] {
            quiet [list read_liberty $library]
        }
        quiet [list read_verilog $::part_netlist]
        quiet [list read_verilog $::top_netlist]
        quiet {link_design fdlm}
    }
    quiet [list read_spef $::top_spef]
    if {$which eq "flat"} {
        for {set index 0} {$index < 4} {incr index} {
            quiet [list read_spef -path u_part$index $::part_spef]
        }
    }
    set ::env(HOLD_MODE_PINS) 1
    set ::clock_tree_built 1
    read_sdc $::sdc
    # Read the top's parasitics again, as sign-off does, since the SDC's arrival sets each net's reduced model
    # before set_load. Flat timing reads them once: read again, they would replace the partitions' share of the
    # nets that cross a boundary.
    if {$which eq "view"} {
        quiet [list read_spef $::top_spef]
    }
    puts "boundary_timing: $which design read"
}

# Write the worst flat boundary paths with their partition pins
proc flat_side {output} {
    read_side flat
    set partitions {}
    for {set index 0} {$index < 4} {incr index} {
        set cells [get_cells -quiet u_part$index/*]
        if {[llength $cells] == 0} {
            stop "u_part$index is empty"
        }
        lappend partitions $cells
    }
    set top_cells [get_cells -filter "is_hierarchical == 0" *]
    for {set index 0} {$index < 4} {incr index} {
        set inside [lindex $partitions $index]
        set outside [concat $top_cells [all_outputs] {*}[lreplace $partitions $index $index]]
        group_path -name boundary -from $inside -to $outside
    }
    group_path -name boundary -from [concat $top_cells [all_inputs]] -to [concat {*}$partitions]
    puts "boundary_timing: timing flat"
    set channel [open $output w]
    set written 0
    foreach path_end [find_timing_paths -path_delay max -path_group boundary -group_path_count $::count \
        -endpoint_path_count 1 -sort_by_slack] {
        set points [path_points $path_end]
        set source [dict get $points source_path]
        set start [lindex $source 0 0]
        set end [lindex $source end 0]
        set crossings {}
        set previous ""
        set previous_hier {}
        foreach point $source {
            lassign $point pin hier
            if {$previous ne "" && [partition_of $pin] ne [partition_of $previous]} {
                set names [lsort -unique [lsearch -all -inline -regexp [concat $previous_hier $hier] {^u_part\d+/}]]
                if {[llength $names] != 1} {
                    stop "no single partition pin between $previous and $pin"
                }
                lappend crossings [lindex $names 0]
            }
            set previous $pin
            set previous_hier $hier
        }
        if {[llength $crossings] == 0} {
            stop "the boundary path to $end crosses no partition pin"
        }
        set derate 0.0
        if {!$::view_derated} {
            set derate [missing_derate $points [partition_of $end] $::late_derate $::early_derate]
        }
        puts $channel [join [list $start $end $crossings [dict get $points slack] [dict get $points start_arrival] \
            [dict get $points required_time] $derate] \t]
        incr written
    }
    close $channel
    if {$written == 0} {
        stop "no boundary path found"
    }
    puts "boundary_timing: $written flat paths written to $output"
}

# Write the same paths as the top times them through the partition views
proc view_side {paths output} {
    read_side view
    if {[get_property [get_cells u_part0] is_hierarchical]} {
        stop "u_part0 is no macro: [file tail $::view] does not define fdlm_part"
    }
    puts "boundary_timing: timing the top with [file tail $::view]"
    set source [open $paths]
    set lines [split [string trim [read $source]] "\n"]
    close $source
    set channel [open $output w]
    foreach line $lines {
        lassign [split $line \t] start end crossings
        set through {}
        foreach pin [lrange $crossings 0 end-1] {
            lappend through -through [named $pin]
        }
        set last [lindex $crossings end]
        if {[partition_of $end] ne ""} {
            set to [list -to [named $last]]
        } else {
            lappend through -through [named $last]
            set to [list -to [named $end]]
        }
        if {[partition_of $start] ne ""} {
            set from [list -from [named [partition_of $start]/core_clk]]
        } else {
            set from [list -from [named $start]]
        }
        set ends [find_timing_paths -path_delay max {*}$from {*}$through {*}$to -group_path_count 1]
        if {[llength $ends] != 1} {
            stop "the top has no path from $start through $crossings to $end"
        }
        set points [path_points [lindex $ends 0]]
        puts $channel [join [list $start $end $crossings [dict get $points slack] \
            [dict get $points start_arrival] [dict get $points required_time]] \t]
    }
    close $channel
    puts "boundary_timing: [llength $lines] top paths written to $output"
}

# Run one side in a session of its own
# The session sources this script from a file of its own: run as sta's -exit script, it stops in the flat side with
# a list error that the same script sourced does not give.
proc run_side {which arguments} {
    set wrapper [file rootname $::report_file].$which.tcl
    set channel [open $wrapper w]
    puts $channel [list source $::script]
    close $channel
    set tool [expr {$which eq "view" ? "openroad" : "sta"}]
    set command [list $tool -no_init -no_splash -threads [setting BOUNDARY_THREADS 2] -exit $wrapper]
    set ::env(BOUNDARY_SIDE) $which
    set ::env(BOUNDARY_ARGUMENTS) $arguments
    if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
        stop "the $which session failed: $message"
    }
}

# Print the table from both sides
# A port's budget counts from the reference register's clock, so the reference moves a start's arrival or a port
# end's required time. The model column holds whatever remains, from the arcs, pin loads and slews of the views.
proc table {flat_file view_file} {
    foreach file [list $flat_file $view_file] {
        if {![file isfile $file]} {
            stop "missing $file"
        }
    }
    set flat_lines [split [string trim [read [set channel [open $flat_file]]]] "\n"]
    close $channel
    set view_lines [split [string trim [read [set channel [open $view_file]]]] "\n"]
    close $channel
    if {[llength $flat_lines] != [llength $view_lines]} {
        stop "[llength $flat_lines] flat paths and [llength $view_lines] top paths"
    }
    set report [open $::report_file w]
    set header [format "%-14s %-44s %8s %8s %8s %8s %8s %8s" startpoint endpoint "top" flat difference \
        reference derate model]
    foreach channel [list stdout $report] {
        puts $channel "Boundary setup paths, slow corner, functional mode, slack in ns"
        puts $channel "Top: [file tail $::top_netlist] with [file tail $::view]. Flat: both netlists and SPEFs."
        puts $channel ""
        puts $channel $header
    }
    foreach flat_line $flat_lines view_line $view_lines {
        lassign [split $flat_line \t] start end crossings flat_slack flat_first flat_required derate
        lassign [split $view_line \t] view_start view_end view_crossings view_slack view_first view_required
        if {$view_start ne $start || $view_end ne $end} {
            stop "the top's path $view_start to $view_end is not the flat one, $start to $end"
        }
        set difference [expr {$flat_slack - $view_slack}]
        set reference 0.0
        if {[is_port $start]} {
            set reference [expr {$view_first - $flat_first}]
        }
        if {[is_port $end]} {
            set reference [expr {$reference + $flat_required - $view_required}]
        }
        set model [expr {$difference - $reference - $derate}]
        set line [format "%-14s %-44s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $start $end $view_slack $flat_slack \
            $difference $reference $derate $model]
        puts $line
        puts $report $line
    }
    close $report
    puts "boundary_timing: table in $::report_file"
}

# Compare both sides
switch -- $side {
    flat {
        flat_side [setting BOUNDARY_ARGUMENTS]
    }
    view {
        lassign [setting BOUNDARY_ARGUMENTS] paths output
        view_side $paths $output
    }
    both {
        set work [file rootname $report_file]
        file mkdir [file dirname $report_file]
        file delete -force $work.flat.tsv $work.view.tsv
        run_side flat $work.flat.tsv
        run_side view [list $work.flat.tsv $work.view.tsv]
        table $work.flat.tsv $work.view.tsv
    }
    default {
        stop "BOUNDARY_SIDE must be flat, view or both"
    }
}
