# Memory Liberty for the flow

# Copy a memory view with its output load limit restated in the library's unit
# The kit's memory views give max_capacitance in farads (6.4e-14) under a load unit of 1 pF. The repair steps read
# that as no load at all and stop, so the copy states the same limit in picofarads.
lassign $argv source target
set input [open $source]
set output [open $target.new w]
set fixed 0
while {[gets $input line] >= 0} {
    if {[regexp {^(\s*max_capacitance\s*:\s*)"?([0-9.]+[eE]-1[0-9])"?\s*;} $line -> prefix farads]} {
        set line [format "%s%g ;" $prefix [expr {$farads * 1e12}]]
        incr fixed
    }
    puts $output $line
}
close $input
close $output
file rename -force $target.new $target
puts "memory_liberty: [file tail $target], $fixed load limits restated in pF"
