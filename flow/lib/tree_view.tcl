#!/usr/bin/env tclsh
# Partition views for the top's tree builder

# The tree builder balances a macro's clock pin to the average of the late rise and fall of the view's
# max_clock_tree_path, which write_timing_model takes from the latest sink, a memory. This copy gives both clock-tree
# paths the mean arrival of the partition's port registers instead, so that the top's registers are clocked with the
# registers that they meet across the boundary. The timing arcs are unchanged.
proc stop {text} {
    puts stderr "tree_view: $text"
    exit 1
}

if {[llength $argv] != 4} {
    stop "usage: tree_view.tcl VIEWS INSERTION_VIEWS OUTPUT DESIGN"
}
lassign $argv views insertion_views output design
file mkdir $output

# Copy the abstract
if {![file isfile $views/$design.lef]} {
    stop "missing $views/$design.lef"
}
file copy -force $views/$design.lef $output/$design.lef

foreach corner {slow fast typ} {
    # Read the port registers' mean arrival at this corner
    set figures $insertion_views/${design}_$corner.tree
    if {![file isfile $figures]} {
        stop "missing $figures"
    }
    set channel [open $figures]
    set line [string trim [read $channel]]
    close $channel
    if {![regexp {^clock (\S+) sinks \d+ \S+ \S+ \S+ port_registers (\d+) \S+ \S+ (\S+)$} $line -> clock count mean]} {
        stop "unexpected line in $figures: $line"
    }
    if {$count == 0 || ![string is double -strict $mean]} {
        stop "no port register arrival in $figures"
    }

    # Replace the rise and fall of both clock-tree paths of the clock pin
    set library $views/${design}_$corner.lib
    if {![file isfile $library]} {
        stop "missing $library"
    }
    set channel [open $library]
    set text [read $channel]
    close $channel
    set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.eE+]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.eE+]+("\);)}
    set value [format %.5f $mean]
    set count [regsub -all $pattern $text "\\1$value\\2$value\\3" text]
    if {$count != 2} {
        stop "$library has $count clock-tree paths, not a minimum and a maximum"
    }
    set channel [open $output/${design}_$corner.lib w]
    puts -nonewline $channel $text
    close $channel
    puts "tree_view: $design $corner, $clock clock-tree paths set to $value ns, the mean of its port registers"
}
