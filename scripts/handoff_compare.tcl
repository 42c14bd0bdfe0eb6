# Timing model against flat timing

# Stop with a failure line
proc stop {text} {
    puts "FAIL handoff_compare: $text"
    exit 1
}

if {[llength $argv] != 5} {
    stop "usage handoff_compare.tcl CORNER MODEL FLAT_MODEL FLAT_PATHS REPORT"
}
lassign $argv corner model_file flat_file paths_file report_file
foreach file [list $model_file $flat_file $paths_file] {
    if {![file isfile $file]} {
        stop "missing file $file"
    }
}

# Output loads of the functional SDC in pF, the last matching pattern winning
set loads {* 0.010 ahb_* 0.020}

# Read the arcs of a timing model
# Each port maps to its arcs as {type clock rise fall}, a table as its index and values.
proc read_model {file} {
    set input [open $file]
    set lines [split [read $input] "\n"]
    close $input
    set ports [dict create]
    set depth 0
    set port ""
    set arc_depth -1
    set unit_seen 0
    foreach line $lines {
        if {[regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pF\s*\)} $line]} {
            set unit_seen 1
        }
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
            set port $name
            dict set ports $port {}
        } elseif {$port ne "" && [regexp {^\s*timing\(\)\s*\{} $line]} {
            set arc [dict create type "" clock "" tables {}]
            set arc_depth $depth
        } elseif {$arc_depth >= 0 && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
            dict set arc clock $clock
        } elseif {$arc_depth >= 0 && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
            dict set arc type $type
        } elseif {$arc_depth >= 0 && [regexp {^\s*(\w+)\((\w*)\)\s*\{} $line -> table]} {
            set index {}
        } elseif {$arc_depth >= 0 && [regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
            set index [lmap value [split $values ,] {string trim $value}]
        } elseif {$arc_depth >= 0 && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
            dict set arc tables $table [list $index [lmap value [split $values ,] {string trim $value}]]
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$arc_depth >= 0 && $depth <= $arc_depth} {
            dict lappend ports $port $arc
            set arc_depth -1
        }
    }
    if {!$unit_seen} {
        error "$file gives no load unit of 1 pF"
    }
    if {$depth != 0} {
        error "$file has unbalanced braces"
    }
    return $ports
}

# Return a table's value at a load, interpolated along its index
proc table_value {table load} {
    lassign $table index values
    if {[llength $index] == 0} {
        return [lindex $values 0]
    }
    for {set point 1} {$point < [llength $index] - 1 && [lindex $index $point] < $load} {incr point} {}
    set x1 [lindex $index [expr {$point - 1}]]
    set x2 [lindex $index $point]
    set y1 [lindex $values [expr {$point - 1}]]
    set y2 [lindex $values $point]
    return [expr {$y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1)}]
}

# Return the figures of each port as a dictionary of {arc clock} to a value in ns
# Checks and delays take the worse of rise and fall. A minimum clock-tree path takes the lesser.
proc port_figures {ports} {
    set figures [dict create]
    dict for {port arcs} $ports {
        set load 0
        foreach {pattern value} $::loads {
            if {[string match $pattern $port]} {
                set load $value
            }
        }
        foreach arc $arcs {
            set tables [dict get $arc tables]
            set type [dict get $arc type]
            switch -- $type {
                setup_rising - hold_rising - recovery_rising - removal_rising {
                    set names {rise_constraint fall_constraint}
                }
                rising_edge - min_clock_tree_path - max_clock_tree_path - combinational {
                    set names {cell_rise cell_fall}
                }
                default {
                    error "$port has an arc of type $type that the comparison does not read"
                }
            }
            set values {}
            foreach name $names {
                if {[dict exists $tables $name]} {
                    lappend values [table_value [dict get $tables $name] $load]
                }
            }
            if {[llength $values] == 0} {
                error "$port has a $type arc without values"
            }
            set pick [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
            set value [tcl::mathfunc::$pick {*}$values]
            set clock [dict get $arc clock]
            dict set figures $port [list $type $clock] $value
        }
    }
    return $figures
}

if {[catch {
    set model [port_figures [read_model $model_file]]
    set flat [port_figures [read_model $flat_file]]
} message]} {
    stop $message
}

# Check that both models have the same ports and arcs
# An arc that only one model has would leave a path untimed, or timed against nothing, at the chip.
set model_ports [lsort [dict keys $model]]
set flat_ports [lsort [dict keys $flat]]
if {$model_ports ne $flat_ports} {
    stop "the models have different ports"
}
set mismatches {}
foreach port $model_ports {
    set model_arcs [lsort [dict keys [dict get $model $port]]]
    set flat_arcs [lsort [dict keys [dict get $flat $port]]]
    if {$model_arcs ne $flat_arcs} {
        lappend mismatches "$port: model {$model_arcs}, flat {$flat_arcs}"
    }
}

# Read the memories on each port's worst flat path
set memory_ports [dict create]
set input [open $paths_file]
gets $input
while {[gets $input line] >= 0} {
    if {[regexp {^(\S+)\s+(setup|hold)\s+(\S+)\s+(\S+) -> (\S+)(?: (\S+))?\s*$} $line -> port check slack start end memories]} {
        if {$memories ne ""} {
            dict set memory_ports $port 1
        }
    } else {
        close $input
        stop "unexpected line in $paths_file: $line"
    }
}
close $input

# Gather the figures by port group, arc and clock
set groups [dict create]
foreach port $model_ports {
    regsub {\[\d+\]$} $port "" group
    dict for {key value} [dict get $model $port] {
        if {![dict exists $flat $port $key]} {
            continue
        }
        set flat_value [dict get $flat $port $key]
        set entry [list $group {*}$key]
        if {![dict exists $groups $entry]} {
            dict set groups $entry [dict create ports 0 model {} flat {} difference 0.0 memory 0]
        }
        set figures [dict get $groups $entry]
        dict incr figures ports
        dict lappend figures model $value
        dict lappend figures flat $flat_value
        if {abs($value - $flat_value) > abs([dict get $figures difference])} {
            dict set figures difference [expr {$value - $flat_value}]
        }
        if {[dict exists $memory_ports $port]} {
            dict set figures memory 1
        }
        dict set groups $entry $figures
    }
}
if {[dict size $groups] == 0} {
    stop "no arc in common"
}

# Write the report
# A group's figure is its worst port: the largest check or delay, and the least minimum clock-tree path.
set report [open $report_file w]
set heading [format "%-14s %-20s %-9s %5s %9s %9s %9s %9s  %s" group arc clock ports model flat difference "port max" note]
puts $report "Timing model against flat timing, $corner corner, functional mode"
puts $report ""
puts $report $heading
puts $heading
set worst_optimistic 0.0
foreach entry [lsort -dictionary [dict keys $groups]] {
    lassign $entry group type clock
    set figures [dict get $groups $entry]
    set pick [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
    set model_value [tcl::mathfunc::$pick {*}[dict get $figures model]]
    set flat_value [tcl::mathfunc::$pick {*}[dict get $figures flat]]
    set note [expr {[dict get $figures memory] ? "estimate (memory views)" : ""}]
    set line [format "%-14s %-20s %-9s %5d %9.3f %9.3f %+9.3f %+9.3f  %s" $group $type $clock [dict get $figures ports] \
        $model_value $flat_value [expr {$model_value - $flat_value}] [dict get $figures difference] $note]
    puts $report $line
    puts $line
    if {$type ne "min_clock_tree_path"} {
        set worst_optimistic [expr {min($worst_optimistic, [dict get $figures difference])}]
    }
}
puts $report ""
puts $report "Difference is the model's figure less the flat one. Port max is the largest difference of any one port."
puts $report "Output delays are read at the SDC's load ($loads pF by port pattern)."
foreach mismatch $mismatches {
    puts $report "ARC MISMATCH $mismatch"
}
close $report
puts [format "handoff_compare: %s corner, %d groups, most optimistic port %+.3f ns, %d ports with other arcs" \
    $corner [dict size $groups] $worst_optimistic [llength $mismatches]]
if {[llength $mismatches] > 0} {
    foreach mismatch [lrange $mismatches 0 9] {
        puts "handoff_compare: $mismatch"
    }
    stop "[llength $mismatches] ports have arcs in one model only"
}
puts "PASS handoff_compare: $corner corner, every arc in both models"
