# Timing at placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set corner $::env(CORNERS)
set report $::env(REPORTS_DIR)/timing_place_$corner.txt

# Count the cells on a path, clock pins aside
proc path_cells {path} {
    set cells 0
    foreach pin [$path pins] {
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_register_clock]} {
            incr cells
        }
    }
    return $cells
}

# Summarize setup and hold at this corner
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set summary [format "Timing: %s at placement, %s corner, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
    $::env(DESIGN_NAME) $corner [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
puts $summary

# Summarize again with the mode pins held as sign-off's functional mode holds them
# The flow leaves scan_en and test_mode free so that it also repairs the shift paths, which times scan_en as
# core-clock data across the block. Sign-off's functional mode holds both at 0, so only this figure counts there.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set functional [format "Timing: %s at placement, %s corner, functional mode, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
    $::env(DESIGN_NAME) $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $functional
unset_case_analysis [get_ports {scan_en test_mode}]

# List the worst endpoints with their start and the number of cells between them
set channel [open $report w]
puts $channel $summary
puts $channel $functional
puts $channel ""
puts $channel [format "%-9s %-6s %-60s %s" slack cells startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    puts $channel [format "%-9.3f %-6d %-60s %s" [sta::time_sta_ui [$path_end slack]] [path_cells $path] \
        [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
}
puts $channel ""

# Group the failing endpoints by register, bit indices aside, with their worst slack and deepest path
# Only the worst path to each endpoint is counted.
set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set path [$path_end path]
    set register [regsub -all {\[[0-9]+\]} [get_full_name [$path pin]] {}]
    set register [regsub {/[A-Z_]+$} $register {}]
    set start [regsub -all {\[[0-9]+\]} [regsub {/[A-Z_]+$} [get_full_name [[$path start_path] pin]] {}] {}]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $groups $register]} {
        dict set groups $register [list $register 0 $slack 0 $start]
    }
    lassign [dict get $groups $register] register count worst deepest worst_start
    if {$slack <= $worst} {
        set worst $slack
        set worst_start $start
    }
    dict set groups $register [list $register [incr count] $worst [expr {max($deepest, [path_cells $path])}] $worst_start]
}
puts $channel [format "%-9s %-9s %-6s %-50s %s" endpoints slack cells endpoint "worst startpoint"]
foreach group [lsort -real -index 2 [dict values $groups]] {
    lassign $group register count worst deepest start
    puts $channel [format "%-9d %-9.3f %-6d %-50s %s" $count $worst $deepest $register $start]
}
puts $channel ""
close $channel

# Append the full reports of the ten worst paths
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
puts "Timing: paths in $report"
