# Constraints for a timing model

# Copy an SDC without its driving cells
# write_timing_model counts an input's driving cell into every arc from it, and the chip counts its own driver again.
lassign $argv source target
if {[llength $argv] != 2 || ![file isfile $source]} {
    puts "FAIL handoff_sdc: usage handoff_sdc.tcl SOURCE TARGET, with SOURCE an SDC file"
    exit 1
}
set input [open $source]
set text [string map [list "\\\n" " "] [read $input]]
close $input
set kept {}
set dropped 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped == 0} {
    puts "FAIL handoff_sdc: no set_driving_cell found to leave out of $source"
    exit 1
}
file mkdir [file dirname $target]
set output [open $target w]
puts -nonewline $output [join $kept "\n"]
close $output
puts "handoff_sdc: [file tail $target] without $dropped set_driving_cell line(s)"
