# Power at the clock tree stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(POWER_ODB) $::env(POWER_SDC)
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Annotate the workload's toggle densities and duties, per net, where the net still exists
# The file is sign-off's activity of the routed netlist; nets that repair renamed keep the propagated default.
namespace eval so { variable activity }
source $::env(POWER_ACTIVITY)
set annotated 0
set missing 0
foreach name [array names ::so::activity] {
    lassign $::so::activity($name) density duty
    set pattern [string map {[ \\[ ] \\]} $name]
    set port [get_ports -quiet $pattern]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density $density -duty $duty
    } else {
        set pins [get_pins -quiet -of_objects [get_nets -quiet $pattern] -filter "direction == output"]
        if {[llength $pins] == 0} {
            incr missing
            continue
        }
        set_power_activity -pins $pins -density $density -duty $duty
    }
    incr annotated
}
puts "clock_power: $annotated nets annotated, $missing names not found"
if {$annotated == 0} {
    utl::error FLW 991 "no net of $::env(POWER_ACTIVITY) was found in the design"
}

# Report the groups and the clock cells by master
report_power
set counts [dict create]
foreach inst [get_cells *] {
    set name [get_name $inst]
    if {[string match clkbuf* $name] || [string match delaybuf* $name] || [string match clkload* $name]} {
        dict incr counts [get_property $inst ref_name]
    }
}
dict for {master count} $counts {
    puts "clock_power: clock cells $master $count"
}
