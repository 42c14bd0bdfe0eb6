# Extraction and timing of a routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) $::env(EXTRACT_SDC)
set_propagated_clock [all_clocks]

# Extract with the kit's rules and the technology's via resistances
# This session only reads the database: extract_parasitics drops the router's patches from it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(EXTRACT_SPEF)
write_spef $spef
read_corner_spefs $spef

# Summarize each corner, with the mode pins free as the flow times them and held as the functional mode holds them
set report [open $::env(REPORTS_DIR)/$::env(EXTRACT_REPORT) w]
proc summarize {report label} {
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        set line [format "Extracted: %s, %s, %s corner, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
            $::env(EXTRACT_ODB) $label $name \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
        puts $line
        puts $report $line
    }
}
summarize $report "mode pins free"
set_case_analysis 0 [get_ports {scan_en test_mode}]
summarize $report "functional mode"

# Count the electrical misses
foreach kind {slew capacitance} {
    set count [sta::max_${kind}_violation_count]
    puts "Extracted: $kind violations $count"
    puts $report "Extracted: $kind violations $count"
}
puts $report ""
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORTS_DIR)/$::env(EXTRACT_REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/$::env(EXTRACT_REPORT)
report_checks -path_delay max -fields {cap slew fanout} -digits 3 >> $::env(REPORTS_DIR)/$::env(EXTRACT_REPORT)
