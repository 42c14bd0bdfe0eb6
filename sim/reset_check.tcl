# Four-state reset simulation

source [file join [file dirname [info script]] netlist_lib.tcl]

# Settings
set top $::env(SIM_TOP)
set netlists $::env(SIM_NETLISTS)
set bench $::env(SIM_BENCH)
set folder [file normalize $::env(SIM_FOLDER)]
set seconds [expr {[info exists ::env(SIM_SECONDS)] ? $::env(SIM_SECONDS) : 600}]
file mkdir $folder
puts "reset_check: $top from $netlists"

# Read the netlists, so that a statement the reader does not know fails here too
foreach netlist $netlists {
    read_netlist $netlist
}
if {![is_module $top]} {
    fail "netlist: no module $top in $netlists"
}
puts "reset_check: [llength [registers_below $top]] registers start unknown"

# Compile and run
set sources [write_delayed_netlists $netlists $folder]
set image $folder/reset.vvp
compile_bench $bench $sources $image
lassign [run_bench $image $seconds [list +test=reset]] lines elapsed

# Judge every line of the run
set results {}
set verdict ""
foreach line $lines {
    if {[regexp {^OUTPUT (\S+) (\S+) (PASS|FAIL) (.*)$} $line -> output phase outcome detail]} {
        lappend results [list $output $phase $outcome $detail]
    } elseif {[regexp {^RESET (PASS|FAIL)$} $line -> verdict]} {
    } elseif {[regexp {^reset:} $line] || [regexp {\$finish called} $line]} {
    } else {
        fail "run: unexpected line: $line"
    }
}

# Report each output
puts ""
puts [format "%-16s %-12s %s" output phase result]
set failures 0
foreach row $results {
    lassign $row output phase outcome detail
    puts [format "%-16s %-12s %s %s" $output $phase $outcome $detail]
    if {$outcome ne "PASS"} {
        incr failures
    }
}
if {[llength $results] == 0} {
    fail "run: no output was checked"
}
foreach row $results {
    foreach phase {in_reset release after_reset} {
        if {[lsearch -exact -index 1 [lsearch -all -inline -exact -index 0 $results [lindex $row 0]] $phase] < 0} {
            fail "run: [lindex $row 0] was not checked $phase"
        }
    }
}
if {$failures > 0 || $verdict ne "PASS"} {
    fail "reset_check: $top, $failures of [llength $results] output checks found unknowns, bench verdict '$verdict', $elapsed s"
}
puts "PASS reset_check: $top, [llength $results] output checks without unknowns, $elapsed s"
