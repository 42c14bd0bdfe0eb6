# Clock skew across the partition boundary

set root [file dirname [file dirname [file normalize [info script]]]]
set label boundary_skew

# Print a failed input and stop
# A check that cannot run must never read as a pass, so every input fault ends the session with exit code 1.
proc stop {text} {
    puts "FAIL $::label: $text"
    puts "boundary_skew: stopped"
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

# Run a command and return what it printed
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        return -code error "$text$result"
    }
    return $text
}

# Check every input before reading any
set kit [setting FLOW_HOME]/platforms/ihp-sg13g2
set memory_views [setting BOUNDARY_MEMORY_VIEWS]
set libraries [list [input_file $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib]]
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    lappend libraries [input_file $memory_views/${memory}_slow_1p08V_125C.lib]
}
set part_netlist [input_file [setting BOUNDARY_PART_NETLIST]]
set top_netlist [input_file [setting BOUNDARY_TOP_NETLIST]]
set part_spef [input_file [setting BOUNDARY_PART_SPEF]]
set top_spef [input_file [setting BOUNDARY_TOP_SPEF]]
set sdc [input_file [setting BOUNDARY_SDC $root/constraints/fdlm_func.sdc]]
set report_file [setting BOUNDARY_REPORT]
file mkdir [file dirname $report_file]
set report [open $report_file w]
set started [clock seconds]
puts "boundary_skew: slow corner, functional mode"

# Read the libraries and both netlists
foreach library $libraries {
    if {[catch {captured [list read_liberty $library]} message]} {
        stop "$library does not read: $message"
    }
}
puts "boundary_skew: reading $part_netlist and $top_netlist"
foreach netlist [list $part_netlist $top_netlist] {
    if {[catch {captured [list read_verilog $netlist]} message]} {
        stop "$netlist does not read: $message"
    }
}
if {[catch {captured {link_design fdlm}} message]} {
    stop "fdlm does not link: $message"
}
if {[string trim $message] ne ""} {
    puts $message
    stop "fdlm links with messages, such as an unresolved cell"
}

# Find the four partition copies
set partitions {}
set part_cells [dict create]
for {set index 0} {$index < 4} {incr index} {
    set name u_part$index
    set instance [get_cells -quiet $name]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "fdlm_part"
            || ![get_property $instance is_hierarchical]} {
        stop "$name is no netlist of fdlm_part"
    }
    set cells [get_cells -quiet $name/*]
    if {[llength $cells] == 0} {
        stop "$name is empty"
    }
    lappend partitions $name
    dict set part_cells $name $cells
}
set top_cells [get_cells -filter "is_hierarchical == 0" *]
puts "boundary_skew: [llength $top_cells] top cells and 4 partitions of [llength [dict get $part_cells u_part0]] cells"

# Read the parasitics, the partition's once for each copy
# The reader names each net it cannot place in a warning, so any warning shows parasitics of another netlist.
set unmatched 0
foreach read [list [list $top_spef ""] {*}[lmap name $partitions { list $part_spef $name }]] {
    lassign $read spef path
    puts "boundary_skew: reading $spef[expr {$path eq "" ? "" : " into $path"}]"
    set command [list read_spef $spef]
    if {$path ne ""} {
        set command [list read_spef -path $path $spef]
    }
    if {[catch {captured $command} message]} {
        stop "$spef does not read: $message"
    }
    foreach line [split $message "\n"] {
        if {[string trim $line] ne ""} {
            if {[incr unmatched] <= 10} {
                puts $line
            }
        }
    }
}
set limit [setting BOUNDARY_UNMATCHED_LIMIT 10]
if {$unmatched > $limit} {
    stop "$unmatched unmatched parasitic entries, above the limit of $limit"
}

# Read the functional constraints with the mode pins held and the clocks propagated
set ::env(HOLD_MODE_PINS) 1
set ::clock_tree_built 1
if {[catch {captured [list read_sdc $sdc]} message]} {
    stop "$sdc does not read: $message"
}
if {[string trim $message] ne ""} {
    puts $message
    stop "$sdc reads with messages"
}
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        stop "clock [get_name $clock] is not propagated"
    }
}
puts "boundary_skew: $unmatched unmatched parasitic entries, $sdc read"

# Map each register and macro to its clock pin
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

# Return the clock pin of the cell that holds a pin, or nothing for a port
# The pin's own instance is taken: on run 22, get_cells -of_objects gave two cells for a path's start pin.
proc clock_pin {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    set cell [$pin instance]
    if {$cell eq "" || $cell eq "NULL"} {
        return ""
    }
    set name [get_full_name $cell]
    if {![dict exists $::clock_pins $name]} {
        return ""
    }
    return [dict get $::clock_pins $name]
}

# Return the clock arrival at a pin
# The arrival is taken midway between the early and late rising arrival, as the insertion figures of the clock
# skew report are, so a skew leaves out the derates that the slacks include.
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        stop "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($late + $early) / 2.0}]
}

# Return the worst path of each endpoint from one set of pins to another
proc worst_paths {side from to} {
    return [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 10000000 \
        -endpoint_path_count 1 -sort_by_slack]
}

# Return whether a path ends at a data or a reset check
proc kind {path_end} {
    if {[$path_end check_role] in {recovery removal}} {
        return reset
    }
    return data
}

# Collect the crossing paths of one partition in one direction
# Each endpoint gives its worst setup path, whose launch and capture registers give the skew, and its worst
# hold path. A path from or to a port has no launch or capture register and is counted apart.
proc crossing {from to} {
    set found {}
    foreach path_end [worst_paths max $from $to] {
        set path [$path_end path]
        lappend found [list [kind $path_end] [[$path start_path] pin] [$path pin] \
            [sta::time_sta_ui [$path_end slack]]]
    }
    set holds {}
    foreach path_end [worst_paths min $from $to] {
        lappend holds [list [kind $path_end] [get_full_name [[$path_end path] pin]] \
            [sta::time_sta_ui [$path_end slack]]]
    }

    # Look up the clock pins once the paths are listed
    # A query of an arrival starts a new search, which frees the path ends found so far.
    set records {}
    foreach item $found {
        lassign $item kind start end slack
        set record [list $kind [get_full_name $start] [get_full_name $end] $slack]
        set launch [clock_pin $start]
        set capture [clock_pin $end]
        if {$launch ne "" && $capture ne ""} {
            lappend record [get_name [lindex [get_property $launch clocks] 0]] \
                [get_name [lindex [get_property $capture clocks] 0]] [get_full_name $launch] \
                [get_full_name $capture] [arrival $launch] [arrival $capture]
        }
        lappend records $record
    }
    return [list $records $holds]
}

# Return the mean of a list
proc mean {values} {
    return [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Return a figure for a table, or none
proc shown {value} {
    if {$value eq ""} {
        return none
    }
    return [format %.3f $value]
}

# Print a line and keep it in the report
proc say {line} {
    puts $line
    puts $::report $line
}

# Find the arrival at each partition's clock pin
# A hierarchical pin has no arrival of its own, so the top's buffer that drives it stands in.
set clock_port core_clk
set pin_arrivals [dict create]
foreach name $partitions {
    set pin [get_pins -quiet $name/$clock_port]
    if {[llength $pin] != 1} {
        stop "no pin $name/$clock_port"
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        stop "$name/$clock_port has no single driver"
    }
    dict set pin_arrivals $name [list [get_full_name $driver] [arrival $driver]]
}

# Walk each partition's boundary both ways
puts "boundary_skew: timing"
set top_starts [concat $top_cells [all_inputs]]
set top_ends [concat $top_cells [all_outputs]]
set paths_file [file rootname $report_file]_paths.txt
set paths_out [open $paths_file w]
puts $paths_out [format "%-8s %-4s %-6s %8s %8s %8s %8s  %s" partition dir kind skew launch capture setup \
    "launch clock pin -> capture clock pin"]
set groups {}
set figures [dict create]
set empty {}
foreach name $partitions {
    set inside [dict get $part_cells $name]
    set others [concat {*}[lmap other $partitions {
        expr {$other eq $name ? [list] : [dict get $part_cells $other]}
    }]]
    foreach direction {in out} {
        if {$direction eq "in"} {
            lassign [crossing [concat $top_starts $others] $inside] records holds
        } else {
            lassign [crossing $inside [concat $top_ends $others]] records holds
        }
        if {[llength $records] + [llength $holds] == 0} {
            lappend empty "$name $direction"
        }

        # Sort the paths into register pairs of one clock and others
        foreach kind {data reset} {
            dict set figures $name $direction $kind [dict create ends {} skews {} launches {} captures {} \
                other 0 setup "" hold "" largest ""]
        }
        foreach record $records {
            lassign $record kind start end slack launch_clock capture_clock launch capture launch_arrival capture_arrival
            set group [dict get $figures $name $direction $kind]
            dict set group ends $end 1
            if {[dict get $group setup] eq "" || $slack < [dict get $group setup]} {
                dict set group setup $slack
            }
            if {[llength $record] < 10 || $launch_clock ne $capture_clock} {
                dict incr group other
            } else {
                set skew [expr {$capture_arrival - $launch_arrival}]
                dict lappend group skews $skew
                dict lappend group launches $launch_arrival
                dict lappend group captures $capture_arrival
                set largest [dict get $group largest]
                if {$largest eq "" || abs($skew) > abs([lindex $largest 0])} {
                    dict set group largest [list $skew $launch $capture $launch_arrival $capture_arrival $slack]
                }
                puts $paths_out [format "%-8s %-4s %-6s %8.3f %8.3f %8.3f %8.3f  %s -> %s" $name $direction $kind \
                    $skew $launch_arrival $capture_arrival $slack $launch $capture]
            }
            dict set figures $name $direction $kind $group
        }
        foreach hold $holds {
            lassign $hold kind end slack
            set group [dict get $figures $name $direction $kind]
            dict set group ends $end 1
            if {[dict get $group hold] eq "" || $slack < [dict get $group hold]} {
                dict set group hold $slack
            }
            dict set figures $name $direction $kind $group
        }
        foreach kind {data reset} {
            set group [dict get $figures $name $direction $kind]
            if {[dict size [dict get $group ends]] > 0} {
                lappend groups [list $name $direction $kind]
            }
            puts [format "boundary_skew: %s %s, %s, %d endpoints, %d between registers of one clock" $name $direction \
                $kind [dict size [dict get $group ends]] [llength [dict get $group skews]]]
        }
    }
}
close $paths_out
if {[llength $empty] > 0} {
    stop "no crossing path at [join $empty {, }]"
}

# Report each partition, direction and kind of check
say "Clock skew across the partition boundary, slow corner, functional mode"
say ""
say "Each endpoint counts with its worst setup path. The skew of a path between registers of one clock is the"
say "capture clock arrival less the launch clock arrival, each midway between early and late, in ns. Other"
say "counts the paths from or to a port or between clocks."
say ""
say [format "%-8s %-4s %-6s %9s %6s %5s %8s %7s %7s %8s %8s %7s %7s" partition dir kind endpoints pairs other \
    "skew min" max mean launch capture setup hold]
foreach entry $groups {
    lassign $entry name direction kind
    set group [dict get $figures $name $direction $kind]
    set skews [dict get $group skews]
    if {[llength $skews] > 0} {
        set range [list [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] [mean $skews] \
            [mean [dict get $group launches]] [mean [dict get $group captures]]]
    } else {
        set range [list "" "" "" "" ""]
    }
    say [format "%-8s %-4s %-6s %9d %6d %5d %8s %7s %7s %8s %8s %7s %7s" $name $direction $kind \
        [dict size [dict get $group ends]] [llength $skews] [dict get $group other] {*}[lmap value $range { shown $value }] \
        [shown [dict get $group setup]] [shown [dict get $group hold]]]
}

# Report the largest skew of each group
say ""
say "Largest skew of each partition, direction and kind"
foreach entry $groups {
    lassign $entry name direction kind
    set largest [dict get $figures $name $direction $kind largest]
    if {$largest ne ""} {
        lassign $largest skew launch capture launch_arrival capture_arrival slack
        say [format "%-8s %-4s %-6s %7.3f  %s at %.3f -> %s at %.3f, setup slack %.3f" $name $direction $kind $skew \
            $launch $launch_arrival $capture $capture_arrival $slack]
    }
}

# Report the arrival at each partition's clock pin
say ""
say "Clock arrival at the top's driver of each partition's $clock_port pin"
dict for {name entry} $pin_arrivals {
    lassign $entry driver time
    say [format "%-8s %-40s %7.3f" $name $driver $time]
}
close $report
puts "boundary_skew: paths in $paths_file"
puts "boundary_skew: report in $report_file, [expr {[clock seconds] - $started}] s"
