# Flat timing across the hierarchy

set root [file dirname [file dirname [file normalize [info script]]]]
set label flat_timing

# Print a failed input and stop
# A check that cannot run must never read as a pass, so every input fault ends the session with exit code 1.
proc stop {text} {
    puts "FAIL $::label: $text"
    puts "flat_timing: stopped"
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
# Warnings go to the same string, so a caller can treat any message as a fault.
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        return -code error "$text$result"
    }
    return $text
}

# Select the corner's views
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set label "$corner $mode"
puts "flat_timing: $label corner and mode"
set kit [setting FLOW_HOME]/platforms/ihp-sg13g2
switch -- $corner {
    slow {
        set stdcell $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        set memory_corner slow_1p08V_125C
    }
    fast {
        set stdcell $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        set memory_corner fast_1p32V_m55C
    }
    default {
        stop "FLAT_CORNER must be slow or fast"
    }
}
if {$mode ni {func shift}} {
    stop "FLAT_MODE must be func or shift"
}
set clocks [setting FLAT_CLOCKS propagated]
if {$clocks ni {propagated ideal}} {
    stop "FLAT_CLOCKS must be propagated or ideal"
}

# Check every input before reading any
set memory_views [setting FLAT_MEMORY_VIEWS]
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set libraries [list [input_file $stdcell]]
foreach memory $memories {
    lappend libraries [input_file $memory_views/${memory}_$memory_corner.lib]
}
set part_netlist [input_file [setting FLAT_PART_NETLIST]]
set top_netlist [input_file [setting FLAT_TOP_NETLIST]]
set part_spef [input_file [setting FLAT_PART_SPEF]]
set top_spef [input_file [setting FLAT_TOP_SPEF]]
set sdc [input_file [setting FLAT_SDC $root/constraints/fdlm_$mode.sdc]]
set report_file [setting FLAT_REPORT]
file mkdir [file dirname $report_file]
set report [open $report_file w]
set started [clock seconds]

# Print a line and keep it in the report
proc say {line} {
    puts $line
    puts $::report $line
}

# Read the libraries
puts "flat_timing: reading [llength $libraries] libraries"
foreach library $libraries {
    if {[catch {captured [list read_liberty $library]} message]} {
        stop "$library does not read: $message"
    }
}

# Read and link both netlists
puts "flat_timing: reading $part_netlist and $top_netlist"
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

# Check the four partition copies
set partitions {}
for {set index 0} {$index < 4} {incr index} {
    set instance [get_cells -quiet u_part$index]
    if {[llength $instance] != 1} {
        stop "no instance u_part$index"
    }
    if {[get_property $instance ref_name] ne "fdlm_part" || ![get_property $instance is_hierarchical]} {
        stop "u_part$index is no netlist of fdlm_part"
    }
    set cells [get_cells -quiet u_part$index/*]
    if {[llength $cells] == 0} {
        stop "u_part$index is empty"
    }
    lappend partitions $cells
}
set top_cells [get_cells -filter "is_hierarchical == 0" *]
puts "flat_timing: [llength $top_cells] top cells and 4 partitions of [llength [lindex $partitions 0]] cells"

# Read the parasitics, the partition's once for each copy
# The reader names each net it cannot place in a warning, so every warning counts as an unmatched net.
set unmatched 0
set reads [list [list $top_spef ""]]
for {set index 0} {$index < 4} {incr index} {
    lappend reads [list $part_spef u_part$index]
}
foreach read $reads {
    lassign $read spef path
    puts "flat_timing: reading $spef[expr {$path eq "" ? "" : " into $path"}]"
    set command [list read_spef $spef]
    if {$path ne ""} {
        set command [list read_spef -path $path $spef]
    }
    if {[catch {captured $command} message]} {
        stop "$spef does not read: $message"
    }
    foreach line [split $message "\n"] {
        if {[string trim $line] ne ""} {
            if {[incr unmatched] <= 20} {
                puts $line
            }
        }
    }
}

# Stop on unmatched parasitics
set limit [setting FLAT_UNANNOTATED_LIMIT 10]
if {$unmatched > $limit} {
    stop "$unmatched unmatched parasitic entries, above the limit of $limit"
}

# Return whether a driver reaches any load
proc has_loads {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                $edges finish
                return 1
            }
        }
        $edges finish
    }
    return 0
}

# Count drivers whose loads have no parasitics
# The report lists each driver one space in, and under a partly annotated driver its missing loads two spaces in.
# A driver without a load, such as a spare cell's output, carries no delay and is left out.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set unannotated 0
set listed 0
set sections 0
set partial 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        incr listed $count
        incr sections
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        incr listed $count
        incr sections
        set partial 1
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            set pin [sta::find_pin [string map {\\ ""} $name]]
        }
        if {$pin eq "NULL"} {
            set pin [get_ports -quiet $name]
        }
        if {$partial || $pin eq "" || [has_loads $pin]} {
            if {[incr unannotated] <= 20} {
                puts "flat_timing: unannotated driver $name"
            }
        }
        incr listed -1
    } elseif {![regexp {^  \S+$} $line] && [string trim $line] ne ""} {
        stop "unexpected line in the annotation report: $line"
    }
}
if {$sections != 2 || $listed != 0} {
    stop "the annotation report does not list what it counts"
}
puts "flat_timing: $unmatched unmatched parasitic entries, $unannotated loaded drivers unannotated"
if {$unmatched + $unannotated > $limit} {
    stop "$unmatched unmatched and $unannotated unannotated parasitics, above the limit of $limit"
}

# Read the mode's constraints
# Sign-off holds the mode pins in functional mode through HOLD_MODE_PINS, and the SDC propagates the clocks once
# clock_tree_built is set. A database before the tree is timed with ideal clocks instead.
set ::env(HOLD_MODE_PINS) 1
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
puts "flat_timing: reading $sdc with $clocks clocks"
if {[catch {captured [list read_sdc $sdc]} message]} {
    stop "$sdc does not read: $message"
}
if {[string trim $message] ne ""} {
    puts $message
    stop "$sdc reads with messages"
}
foreach clock [all_clocks] {
    if {$clocks eq "propagated" && ![get_property $clock is_propagated]} {
        stop "clock [get_name $clock] is not propagated"
    }
}

# Count unconstrained endpoints
set unconstrained_report [captured {check_setup -verbose -unconstrained_endpoints}]
set unconstrained 0
set listed 0
foreach line [split $unconstrained_report "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
        set unconstrained $count
    } elseif {[regexp {^\s+\S+$} $line]} {
        incr listed
    } elseif {[string trim $line] ne ""} {
        stop "unexpected line in the endpoint check: $line"
    }
}
if {$unconstrained != $listed} {
    stop "the endpoint check counts $unconstrained endpoints and lists $listed"
}
if {$unconstrained > 0} {
    puts [join [lrange [split $unconstrained_report "\n"] 0 20] "\n"]
    stop "$unconstrained unconstrained endpoints"
}

# Group paths by where they start and end
# Every path starts and ends at one level, so the three classes are disjoint and cover every path.
set top_starts [concat $top_cells [all_inputs]]
set top_ends [concat $top_cells [all_outputs]]
set all_partitions [concat {*}$partitions]
for {set index 0} {$index < 4} {incr index} {
    set inside [lindex $partitions $index]
    set outside [concat $top_ends {*}[lreplace $partitions $index $index]]
    group_path -name partition -from $inside -to $inside
    group_path -name boundary -from $inside -to $outside
}
group_path -name boundary -from $top_starts -to $all_partitions
group_path -name top -from $top_starts -to $top_ends

# Time the design
puts "flat_timing: timing"
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# Return the worst slack, total negative slack, violating endpoints and ten worst paths of one class
proc class_figures {group side} {
    set worst ""
    set ten {}
    foreach path_end [find_timing_paths -path_delay $side -path_group $group -group_path_count 10 \
        -endpoint_path_count 1 -sort_by_slack] {
        set slack [sta::time_sta_ui [$path_end slack]]
        set path [$path_end path]
        if {$worst eq ""} {
            set worst $slack
        }
        lappend ten [list $slack [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
    }
    set total 0.0
    set count 0
    foreach path_end [find_timing_paths -path_delay $side -path_group $group -group_path_count 10000000 \
        -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [sta::time_sta_ui [$path_end slack]]}]
        incr count
        dict set ::violating $side [get_full_name [[$path_end path] pin]] 1
    }
    return [list $worst $total $count $ten]
}

# Report each class
say "Flat timing, $corner corner, $mode mode, $clocks clocks"
say ""
say [format "%-10s %-6s %10s %12s %10s" class check "WNS (ns)" "TNS (ns)" violating]
set violating [dict create max {} min {}]
set class_worst [dict create max 1e30 min 1e30]
set sections {}
foreach group {partition boundary top} {
    foreach side {max min} check {setup hold} {
        lassign [class_figures $group $side] worst total count ten
        if {$worst eq ""} {
            say [format "%-10s %-6s %10s %12s %10s" $group $check none none 0]
        } else {
            say [format "%-10s %-6s %10.3f %12.3f %10d" $group $check $worst $total $count]
            dict set class_worst $side [expr {min([dict get $class_worst $side], $worst)}]
        }
        lappend sections [list $group $check $ten]
    }
}

# Check that the classes hold the worst paths
# A path that no class takes would leave a worse slack in the design than in every class.
foreach side {max min} worst [list $setup_wns $hold_wns] {
    if {$worst < 1e29 && $worst < [dict get $class_worst $side] - 0.001} {
        stop [format "a %s path of slack %.3f ns falls in no class" $side $worst]
    }
}

# List the ten worst paths of each class
foreach section $sections {
    lassign $section group check ten
    say ""
    say "Ten worst $check paths, $group"
    say [format "%9s  %s" "slack" "startpoint -> endpoint"]
    foreach path $ten {
        lassign $path slack start end
        say [format "%9.3f  %s -> %s" $slack $start $end]
    }
}
close $report

# Summarize
set seconds [expr {[clock seconds] - $started}]
set setup_count [dict size [dict get $violating max]]
set hold_count [dict size [dict get $violating min]]
puts [format "flat_timing: %s, %s clocks, setup WNS %.3f ns TNS %.3f ns on %d endpoints, hold WNS %.3f ns TNS %.3f ns on %d endpoints, %d s" \
    $label $clocks $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count $seconds]
puts "flat_timing: report in $report_file"

# Flag violations for the caller
# A violation is a result, not a fault of the run, so it ends the session with an error only when asked to.
if {$setup_wns < 0} {
    puts [format "FAIL %s: setup WNS %.3f ns, TNS %.3f ns" $label $setup_wns $setup_tns]
}
if {$hold_wns < 0} {
    puts [format "FAIL %s: hold WNS %.3f ns, TNS %.3f ns" $label $hold_wns $hold_tns]
}
if {$setup_wns < 0 || $hold_wns < 0} {
    if {[setting FLAT_FAIL_ON_VIOLATION 0]} {
        exit 1
    }
} else {
    puts "PASS $label: no setup or hold violation"
}
