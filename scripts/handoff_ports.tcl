# Port slacks and clock arrivals for the hand-off checks
# Sourced by the hand-off sessions in openroad and sta.

# Write each port's worst setup and hold slack, one "PORT CHECK SLACK" line each, in ns
# A port with no constrained path of a kind gets no line of that kind. Clock ports are left out.
proc write_port_slacks {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports [dict create]
    foreach object [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $object]
        if {[lsearch -exact $clock_ports $name] < 0} {
            dict set ports $name $object
        }
    }
    set output [open $file w]
    set lines 0
    foreach port [lsort -dictionary [dict keys $ports]] {
        set object [dict get $ports $port]
        set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
        foreach delay {max min} check {setup hold} {
            set ends [find_timing_paths $side $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] == 0} {
                continue
            }
            set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                continue
            }
            puts $output [format "%s %s %.6f" $port $check $slack]
            incr lines
        }
    }
    close $output
    return $lines
}

# Return the early and late rise arrival of a pin's clock, in ns, as {min max}
proc clock_arrivals {pin} {
    return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Read a port slack file into a dictionary of {port check} to slack
proc read_port_slacks {file} {
    set slacks [dict create]
    set input [open $file]
    while {[gets $input line] >= 0} {
        if {![regexp {^(\S+) (setup|hold) (-?[0-9.]+)$} $line -> port check slack]} {
            close $input
            error "unexpected line in $file: $line"
        }
        dict set slacks [list $port $check] $slack
    }
    close $input
    if {[dict size $slacks] == 0} {
        error "$file lists no port slack"
    }
    return $slacks
}

# Compare two port slack files and return the differences beyond a tolerance, as lines
# A port and check in one file only is a difference too.
proc compare_port_slacks {file_a file_b tolerance} {
    set a [read_port_slacks $file_a]
    set b [read_port_slacks $file_b]
    set differences {}
    foreach key [lsort -dictionary [lsort -unique [concat [dict keys $a] [dict keys $b]]]] {
        lassign $key port check
        if {![dict exists $a $key]} {
            lappend differences [format "%s %s: only in %s" $port $check [file tail $file_b]]
        } elseif {![dict exists $b $key]} {
            lappend differences [format "%s %s: only in %s" $port $check [file tail $file_a]]
        } else {
            set delta [expr {[dict get $b $key] - [dict get $a $key]}]
            if {abs($delta) > $tolerance} {
                lappend differences [format "%s %s: %.4f against %.4f (%+.4f ns)" $port $check \
                    [dict get $b $key] [dict get $a $key] $delta]
            }
        }
    }
    return $differences
}
