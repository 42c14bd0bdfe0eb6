# Fold the block's on-chip variation into the hand-off timing model of one corner
# write_timing_model writes nominal figures: the constraints' derates do not reach its setup and hold arcs, which the
# chip does not derate, so an input's arcs read about 5% of the port's data and capture-clock delays better than
# flat timing in both setup and hold. The chip does derate the model's clock-to-output tables, as its own cells, and
# at the constraints' load those tables differ from flat timing by a few picoseconds too.
# This shifts each port's arcs by its difference at the constraints' operating point: the model as written, timed as
# a cell in the harness (scripts/handoff_harness.tcl, HANDOFF_HARNESS_ONLY), against flat timing of the same
# constraints. An input's setup and recovery arcs take the setup difference, its hold and removal arcs the hold
# difference. An output's delay tables (not its transitions) are one table for both checks, which the chip derates
# by the late factor for setup and by the early one for hold: the shift that meets flat timing's setup slack is the
# setup difference divided by the late derate, the one that meets its hold slack the hold difference, negated,
# divided by the early derate. Where the two differ, the output takes the shift that leaves the same error in both,
# (setup difference - hold difference) / (late + early); with no hold figure, the setup shift.
# Clock-tree paths are left as written. Every shift is listed in the report.
# Usage: tclsh handoff_calibrate.tcl MODEL HARNESS_SLACKS FLAT_SLACKS SDC OUTPUT REPORT, with SDC the constraints of
# both timings, whose late and early cell derates the chip applies to the model's delay tables

proc stop {text} {
    puts "FAIL handoff_calibrate: $text"
    exit 1
}
if {[llength $argv] != 6} {
    stop "usage: handoff_calibrate.tcl MODEL HARNESS_SLACKS FLAT_SLACKS SDC OUTPUT REPORT"
}
lassign $argv model_file harness_file flat_file sdc_file output_file report_file
source [file join [file dirname [file normalize [info script]]] handoff_ports.tcl]
foreach file [list $model_file $harness_file $flat_file $sdc_file] {
    if {![file isfile $file]} {
        stop "missing file $file"
    }
}
set input [open $sdc_file]
set late ""
set early ""
foreach line [split [read $input] "\n"] {
    regexp {^\s*set_timing_derate\s+-late\s+(?:-cell_delay\s+)?([0-9.]+)\s*$} $line -> late
    regexp {^\s*set_timing_derate\s+-early\s+(?:-cell_delay\s+)?([0-9.]+)\s*$} $line -> early
}
close $input
if {![string is double -strict $late] || $late <= 0} {
    stop "no late cell derate in $sdc_file"
}
if {![string is double -strict $early] || $early <= 0} {
    stop "no early cell derate in $sdc_file"
}
if {[catch {
    set harness [read_port_slacks $harness_file]
    set flat [read_port_slacks $flat_file]
} message]} {
    stop $message
}

# The difference of each port and check: the harness slack less the flat one
set shifts [dict create]
dict for {key slack} $harness {
    if {![dict exists $flat $key]} {
        stop "[join $key { }] is timed in the harness only"
    }
    dict set shifts {*}$key [expr {$slack - [dict get $flat $key]}]
}
dict for {key slack} $flat {
    if {![dict exists $harness $key]} {
        stop "[join $key { }] is timed flat only"
    }
}

set input [open $model_file]
set lines [split [read $input] "\n"]
close $input

# Walk the pins and their arcs, shifting the values of each arc's delay or constraint tables
set out {}
set report {}
set depth 0
set pin ""
set arc_depth -1
set arc_lines {}
set shifted_arcs 0
foreach line $lines {
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
        set pin $name
    }
    if {$pin ne "" && $arc_depth < 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
        set arc_depth $depth
        set arc_lines {}
    }
    if {$arc_depth >= 0} {
        lappend arc_lines $line
    } else {
        lappend out $line
    }
    incr depth [expr {$opens - $closes}]
    if {$arc_depth >= 0 && $depth <= $arc_depth} {
        set arc_depth -1
        if {![regexp {timing_type\s*:\s*"?(\w+)"?} [join $arc_lines "\n"] -> type]} {
            stop "an arc of $pin has no timing_type"
        }
        set related ""
        regexp {related_pin\s*:\s*"?([^";]+)"?} [join $arc_lines "\n"] -> related
        set delta ""
        set tables {}
        switch -glob -- $type {
            setup_* - recovery_* {
                if {[dict exists $shifts $pin setup]} {
                    set delta [dict get $shifts $pin setup]
                    set tables {rise_constraint fall_constraint}
                }
            }
            hold_* - removal_* {
                if {[dict exists $shifts $pin hold]} {
                    set delta [dict get $shifts $pin hold]
                    set tables {rise_constraint fall_constraint}
                }
            }
            rising_edge - falling_edge - combinational {
                if {[dict exists $shifts $pin setup] && [dict exists $shifts $pin hold]} {
                    set delta [expr {([dict get $shifts $pin setup] - [dict get $shifts $pin hold]) / ($late + $early)}]
                    set tables {cell_rise cell_fall}
                } elseif {[dict exists $shifts $pin setup]} {
                    set delta [expr {[dict get $shifts $pin setup] / $late}]
                    set tables {cell_rise cell_fall}
                } elseif {[dict exists $shifts $pin hold]} {
                    stop "$pin has a hold figure and no setup figure"
                }
            }
            min_clock_tree_path - max_clock_tree_path {
            }
            default {
                stop "$pin has an arc of type $type that the calibration does not read"
            }
        }
        if {$delta ne ""} {
            set table ""
            set changed 0
            set arc_lines [lmap arc_line $arc_lines {
                if {[regexp {^\s*(\w+)\(\w*\)\s*\{} $arc_line -> table]} {
                } elseif {$table in $tables && [regexp {^(\s*values\(")([^"]+)("\).*)$} $arc_line -> head values tail]} {
                    set moved [lmap value [split $values ,] {format %.6f [expr {[string trim $value] + $delta}]}]
                    set arc_line "$head[join $moved ,]$tail"
                    incr changed
                }
                set arc_line
            }]
            if {$changed == 0} {
                stop "the $type arc of $pin has no [join $tables { or }] table"
            }
            lappend report [format "%-22s %-16s %-10s %+9.6f" $pin $type $related $delta]
            incr shifted_arcs
        }
        lappend out {*}$arc_lines
    }
}
if {$depth != 0} {
    stop "$model_file has unbalanced braces"
}
if {$shifted_arcs == 0} {
    stop "no arc was shifted"
}

set output [open $output_file w]
puts -nonewline $output [join $out "\n"]
close $output
set output [open $report_file w]
puts $output "Arc shifts folding on-chip variation into [file tail $model_file], in ns (scripts/handoff_calibrate.tcl)"
puts $output [format "%-22s %-16s %-10s %9s" port arc clock shift]
puts $output [join $report "\n"]
close $output

# Summarize the shifts by arc type
set summary [dict create]
foreach entry $report {
    lassign $entry port type related delta
    dict lappend summary $type $delta
}
dict for {type deltas} $summary {
    puts [format "handoff_calibrate: %-16s %4d arcs, shift %+.4f to %+.4f ns" $type [llength $deltas] \
        [tcl::mathfunc::min {*}$deltas] [tcl::mathfunc::max {*}$deltas]]
}
puts "handoff_calibrate: [file tail $output_file] written, $shifted_arcs arcs shifted"
