# Check the plain hand-off budgets of one mode and corner against sign-off's
# Reads the plain SDC in the top's sign-off session of the corner, with no helper loaded, and fails unless every
# port's worst setup and hold slack equals the one with the project's SDC (scripts/handoff_budgets.tcl) within
# HANDOFF_BUDGET_TOLERANCE ns. HANDOFF_BUDGET_CASE may name a case of tests/cases whose line
# "PORT input|output min|max DELTA" moves that port's budget in a copy first: the check must then fail.

set check_name handoff_budget_check
source [file join [file dirname [file normalize [info script]]] handoff_session.tcl]
source [file join [file dirname [file normalize [info script]]] handoff_ports.tcl]
set plain [input_file [setting HANDOFF_PLAIN_SDC]]
set reference_slacks [input_file [setting HANDOFF_SLACKS]]
set tolerance [setting HANDOFF_BUDGET_TOLERANCE]
set slacks [setting HANDOFF_CHECK_SLACKS]

# The plain constraints must not load the helper or any other file
set input [open $plain]
set text [read $input]
close $input
foreach line [split $text "\n"] {
    if {[regexp {^\s*(source|package|load)\M} $line]} {
        stop "[file tail $plain] loads a file: $line"
    }
}

# Move one budget in a copy for a case
if {[info exists ::env(HANDOFF_BUDGET_CASE)] && $::env(HANDOFF_BUDGET_CASE) ne ""} {
    set case [open [input_file $::env(HANDOFF_BUDGET_CASE)]]
    set rule [string trim [read $case]]
    close $case
    if {![regexp {^(\S+) (input|output) (min|max) (-?[0-9.]+)$} $rule -> port direction side delta]} {
        stop "unreadable case: $rule"
    }
    set moved 0
    set lines {}
    regsub -all {[][{}()*+?.\\^$|]} $port {\\&} escaped
    foreach line [split $text "\n"] {
        if {!$moved && [regexp "^set_${direction}_delay (\\S+) (.*-$side .*\\\[get_ports \\\{(.* )?${escaped}( .*)?\\\}\\\].*)\$" \
                $line -> value rest]} {
            set line [format "set_%s_delay %.6f %s" $direction [expr {$value + $delta}] $rest]
            set moved 1
        }
        lappend lines $line
    }
    if {!$moved} {
        stop "the case names no budget of $port"
    }
    set plain $slacks.case.sdc
    set output [open $plain w]
    puts -nonewline $output [join $lines "\n"]
    close $output
    puts "handoff_budget_check: case moves the $side $direction budget of $port by $delta ns"
}

# Read the plain constraints as sign-off reads the project's
set ::env(HOLD_MODE_PINS) 1
set ::clock_tree_built 1
read_sdc $plain
if {[namespace exists ::clock_arrival] || [info commands at_mean_arrival] ne ""} {
    stop "the sign-off helper was loaded"
}
set count [write_port_slacks $slacks]
set differences [compare_port_slacks $reference_slacks $slacks $tolerance]
foreach difference [lrange $differences 0 19] {
    puts "handoff_budget_check: $difference"
}
if {[llength $differences] > 0} {
    stop "[llength $differences] of $count port slacks differ from sign-off's constraints by more than $tolerance ns"
}
puts "PASS handoff_budget_check: [file tail $plain], $count port slacks equal to those of the project's constraints\
    within $tolerance ns"
